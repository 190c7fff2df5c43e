source [file dirname [info script]]/check_setup.tcl
set views [file normalize [setting VIEWS_DIR $project/build/views]]
set out [file normalize [setting CHECK_DIR $views/check]]

# tolerances in ps
# the constraints are copies of the block's own figures. The clock-to-output
# tables take the block's output net as a lumped load beside the top's, which
# read up to 3.2 ps under the block on F02.
set check_tolerance 0.5
set output_tolerance 4.0
file mkdir $out

proc verdict {passed text} {
    puts "views check: [expr {$passed ? "PASS" : "FAIL"}], $text"
    exit [expr {!$passed}]
}

# sampled ports of each interface: clock, inputs, outputs
# the control bits and the first, middle and last data bits that carry
# information (luma bits 81 to 127 and mv_data[47] carry none)
set interfaces {
    luma_a core_clk {luma_a_valid luma_a_data[0] luma_a_data[40] luma_a_data[80]} {luma_a_ready}
    luma_b core_clk {luma_b_valid luma_b_data[0] luma_b_data[40] luma_b_data[80]} {luma_b_ready}
    tvec core_clk {tvec_valid tvec_data[0] tvec_data[32] tvec_data[63]} {tvec_ready}
    mv core_clk {mv_ready} {mv_valid mv_data[0] mv_data[32] mv_data[63]}
    cfg cfg_clk {cfg_req cfg_write cfg_addr[2] cfg_addr[15] cfg_wdata[0] cfg_wdata[31]} {cfg_ack cfg_rdata[0] cfg_rdata[31]}
}

proc picoseconds {seconds} {
    return [expr {$seconds * 1e12}]
}

# the model's figure for one path end, as write_timing_model forms it: data
# delay from the port, less the capture clock's latency, plus the check
proc constraint {end} {
    set path [$end path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    set latency [$end target_clk_delay]
    set check [$end margin]
    if {[$end min_max] eq "max"} {
        return [picoseconds [expr {$data - $latency + $check}]]
    }
    return [picoseconds [expr {$latency - $data + $check}]]
}

# arrival at an output from the launching clock edge
proc clock_to_output {end clock launch} {
    set waveform [[sta::find_clock $clock] waveform]
    set edge [lindex $waveform [expr {$launch eq "rise" ? 0 : 1}]]
    return [picoseconds [expr {[[$end path] arrival] - $edge}]]
}

# {key value}: setup and hold at each input, clock-to-output at each output,
# the worst over every path end from or to the port. A key is interface,
# port, kind, clock, clock edge and the port's own edge.
proc port_timing {{scene ""}} {
    global interfaces
    set found {}
    set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    foreach {group clock inputs outputs} $interfaces {
        foreach port [get_ports $inputs] {
            set name [get_full_name $port]
            foreach {kind delay} {setup max hold min} {
                foreach edge {rise fall} {
                    set ends [sta::find_timing_paths -${edge}_from $port -to [get_clocks $clock] \
                        -path_delay $delay {*}$scenes -group_path_count 10 -endpoint_path_count 1]
                    foreach end $ends {
                        if {![$end is_check]} {
                            continue
                        }
                        set clock_edge [string map {^ rise v fall} [[$end target_clk_edge] transition]]
                        set key [list $group $name $kind $clock $clock_edge $edge]
                        set value [constraint $end]
                        if {![dict exists $found $key] || $value > [dict get $found $key]} {
                            dict set found $key $value
                        }
                    }
                }
            }
        }
        foreach port [get_ports $outputs] {
            set name [get_full_name $port]
            foreach {kind delay} {clock_to_output max clock_to_output_min min} {
                foreach launch {rise fall} {
                    foreach edge {rise fall} {
                        set ends [sta::find_timing_paths -${launch}_from [get_clocks $clock] -${edge}_to $port \
                            -path_delay $delay {*}$scenes -group_path_count 1 -endpoint_path_count 1]
                        foreach end $ends {
                            set key [list $group $name $kind $clock $launch $edge]
                            set value [clock_to_output $end $clock $launch]
                            if {![dict exists $found $key]
                                    || ($delay eq "max" && $value > [dict get $found $key])
                                    || ($delay eq "min" && $value < [dict get $found $key])} {
                                dict set found $key $value
                            }
                        }
                    }
                }
            }
        }
    }
    return $found
}

if {[info exists ::env(CHECK_SDC)]} {
    # the delivered functional SDC as a top reads it, with no setting of the
    # flow, which must hold scan_en at 0 as sign-off did
    set sdc [file normalize $::env(CHECK_SDC)]
    foreach path [list $build/final.odb $sdc] {
        if {![file exists $path]} {
            verdict 0 "no $path"
        }
    }
    read_db $build/final.odb
    foreach lib [concat $kit(lib,slow) $kit(macro_lib)] {
        read_liberty $lib
    }
    unset -nocomplain ::env(SIGNOFF_MODE) ::input_hold_margin ::clock_tree_built
    read_sdc $sdc
    set paths [sta::find_timing_paths -from [get_ports scan_en] -path_delay min_max -group_path_count 1000 \
        -endpoint_path_count 1]
    if {[llength $paths]} {
        set end [get_full_name [get_property [lindex $paths 0] endpoint]]
        verdict 0 "[file tail $sdc] leaves scan_en free: [llength $paths] or more timed paths start at it, one ends at $end"
    }
    verdict 1 "[file tail $sdc] holds scan_en at 0, no timed path starts at it"
}

if {[info exists ::env(CHECK_CORNER)]} {
    # the block on its final views, one corner in the session
    set corner $::env(CHECK_CORNER)
    if {![info exists kit(lib,$corner)]} {
        verdict 0 "the kit has no corner $corner"
    }
    foreach path [list $build/final.odb $build/final.spef $project/constraints/galley_me_func.sdc] {
        if {![file exists $path]} {
            verdict 0 "no $path"
        }
    }
    read_db $build/final.odb
    foreach lib [concat $kit(lib,$corner) $kit(macro_lib)] {
        read_liberty $lib
    }
    read_spef $build/final.spef

    # the functional SDC as sign-off reads it, without the driving cell
    set channel [open $project/constraints/galley_me_func.sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
    close $channel
    set sdc $out/galley_me_func_$corner.sdc
    set channel [open $sdc w]
    puts $channel [join $lines \n]
    close $channel
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $build/final.spef

    # with the SDC's derates, for the record, then without them as the model
    # is written
    set derated [port_timing]
    unset_timing_derate
    set nominal [port_timing]

    set table $out/block_$corner.tsv
    set channel [open $table.tmp w]
    dict for {key value} $nominal {
        set with_derates [expr {[dict exists $derated $key] ? [format %.3f [dict get $derated $key]] : "-"}]
        puts $channel [join [concat $key [format %.3f $value] $with_derates] \t]
    }
    close $channel
    file rename -force $table.tmp $table
    puts "views check: block at $corner, [dict size $nominal] figures in $table"
    exit 0
}

# the abstract and both models in one session
set model(slow) [file normalize [setting CHECK_MODEL_SLOW $views/galley_me_slow.lib]]
set model(fast) [file normalize [setting CHECK_MODEL_FAST $views/galley_me_fast.lib]]
set abstract $views/galley_me.lef
foreach path [list $abstract $model(slow) $model(fast) $out/block_slow.tsv $out/block_fast.tsv] {
    if {![file exists $path]} {
        verdict 0 "no $path"
    }
}
read_lef $kit(tech_lef)
read_lef $abstract
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $model($corner)
    set channel [open $model($corner)]
    set head [read $channel 4000]
    close $channel
    if {![regexp {library\s*\(\s*"?([^\s")]+)} $head -> library($corner)]} {
        verdict 0 "$model($corner) has no library line"
    }
}

# a wrapper that brings every signal pin of the abstract out to a port
set master [[ord::get_db] findMaster galley_me]
if {$master eq "NULL"} {
    verdict 0 "$abstract has no macro galley_me"
}
set buses {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base index]} {
        dict lappend buses $base $index
        dict set directions $base $direction
    } else {
        dict set buses [$mterm getName] {}
        dict set directions [$mterm getName] $direction
    }
}
set declarations {}
set connections {}
dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
}
set wrapper $out/galley_me_wrapper.v
set channel [open $wrapper w]
puts $channel "module galley_me_wrapper ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  galley_me block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design galley_me_wrapper

# every port of the model has a pin in the abstract and the other way round
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
foreach corner {slow fast} {
    set cell [lindex [get_lib_cells -quiet $library($corner)/galley_me] 0]
    if {$cell eq ""} {
        verdict 0 "$model($corner) has no cell galley_me"
    }
    # the bus ports themselves are left out, their bits compared
    set pins [lmap pin [get_lib_pins -of_objects $cell] {get_full_name $pin}]
    set pins [lsort [lmap pin $pins {expr {[dict exists $buses $pin] && [llength [dict get $buses $pin]] ? [continue] : $pin}}]]
    if {$pins ne $lef_pins} {
        set only_model [lmap pin $pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
        set only_abstract [lmap pin $lef_pins {expr {$pin in $pins ? [continue] : $pin}}]
        verdict 0 "the ports of [file tail $model($corner)] and the pins of [file tail $abstract] differ (model only: [lrange $only_model 0 3], abstract only: [lrange $only_abstract 0 3])"
    }
}

# clocks at the block's periods, every port on its own clock at zero delay,
# and the functional SDC's 10 fF on the outputs
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
# propagated as at a top after its clock tree. With an ideal clock the timer
# takes the model's clock tree delay off its clock-to-output arcs.
set_propagated_clock [all_clocks]
foreach {group clock inputs outputs} $interfaces {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    set_load 10 [get_ports $outputs]
}

# compare
set rows {}
set findings {}
set compared 0
foreach corner {slow fast} {
    set modelled [port_timing $corner]
    set block {}
    set channel [open $out/block_$corner.tsv]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {$line eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 6]]} {
            close $channel
            verdict 0 "block_$corner.tsv:$number is not a port figure: [string range $line 0 80]"
        }
        dict set block [lrange $fields 0 5] [lrange $fields 6 7]
    }
    close $channel
    set ports [lsort -unique [lmap key [dict keys $block] {lindex $key 1}]]
    foreach {group clock inputs outputs} $interfaces {
        foreach port [concat $inputs $outputs] {
            if {$port ni $ports} {
                verdict 0 "block_$corner.tsv has no figure for $port"
            }
        }
    }

    dict for {key figures} $block {
        lassign $key group port kind clock clock_edge edge
        lassign $figures value with_derates
        if {$kind eq "clock_to_output_min"} {
            set model_key [lreplace $key 2 2 clock_to_output]
        } else {
            set model_key $key
        }
        if {![dict exists $modelled $model_key]} {
            lappend findings "$corner $port $kind $edge has no arc in the model"
            continue
        }
        set model_value [dict get $modelled $model_key]
        set difference [expr {$model_value - $value}]
        lappend rows [list $corner $group $kind $port $edge $value $with_derates $model_value $difference]
        if {$kind eq "clock_to_output_min"} {
            continue
        }
        incr compared
        set tolerance [expr {$kind eq "clock_to_output" ? $output_tolerance : $check_tolerance}]
        if {abs($difference) > $tolerance} {
            lappend findings [format "%s %s %s %s: model %.1f ps, block %.1f ps (%+.1f)" \
                $corner $port $kind $edge $model_value $value $difference]
        }
    }
    dict for {key value} $modelled {
        if {[lindex $key 2] ne "clock_to_output_min" && ![dict exists $block $key]} {
            lappend findings "$corner [lindex $key 1] [lindex $key 2] [lindex $key 5] is in the model but not in the block"
        }
    }
}

# summary by corner, interface and kind
set channel [open $out/compare.tsv w]
puts $channel [join {corner interface kind port edge block_ps block_derated_ps model_ps model_less_block_ps} \t]
foreach row $rows {
    puts $channel [join [lmap field $row {expr {[string is double -strict $field] ? [format %.2f $field] : $field}}] \t]
}
close $channel
set summary {}
set derate_share {}
foreach row $rows {
    lassign $row corner group kind port edge value with_derates model_value difference
    set key [list $corner $group $kind]
    dict lappend summary $key $difference
    if {[string is double -strict $with_derates]} {
        dict lappend derate_share $key [expr {$with_derates - $value}]
    }
}
puts [format "%-5s %-7s %-20s %6s %22s %22s" corner group kind ports "model - block (ps)" "derates add (ps)"]
dict for {key differences} $summary {
    set shares [expr {[dict exists $derate_share $key] ? [dict get $derate_share $key] : {0}}]
    puts [format "%-5s %-7s %-20s %6d %10.1f to %8.1f %10.1f to %8.1f" {*}$key [llength $differences] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
        [tcl::mathfunc::min {*}$shares] [tcl::mathfunc::max {*}$shares]]
}

if {!$compared} {
    verdict 0 "no port figure was compared"
}
if {[llength $findings]} {
    verdict 0 "[llength $findings] of $compared figures beyond tolerance or unmatched ([join [lrange $findings 0 3] {; }])"
}
verdict 1 "$compared figures at slow and fast agree with the block's, setup and hold within $check_tolerance ps, clock-to-output within $output_tolerance ps; table in $out/compare.tsv"
