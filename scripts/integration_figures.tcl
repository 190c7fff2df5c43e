set corner $::env(FIGURES_CORNER)

# the typical session also writes the port clock table, which the port clock
# check runs only at slow and fast
if {[info exists ::env(CLOCK_OUTPUT)]} {
    if {$::env(CLOCK_CORNER) ne $corner} {
        error "CLOCK_CORNER $::env(CLOCK_CORNER) is not FIGURES_CORNER $corner"
    }
    source [file dirname [info script]]/port_clocks.tcl
} else {
    source [file dirname [info script]]/check_setup.tcl
    foreach path [list $build/final.odb $build/final.spef] {
        if {![file exists $path]} {
            error "no $path"
        }
    }
    if {![info exists kit(lib,$corner)]} {
        error "the kit has no corner $corner"
    }
    read_db $build/final.odb
    foreach lib [concat $kit(lib,$corner) $kit(macro_lib)] {
        read_liberty $lib
    }
    read_spef $build/final.spef
    set ::clock_tree_built 1
    read_sdc $project/constraints/galley_me_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $build/final.spef
}

# port_clocks.tcl leaves its own output and channel behind
set output [file normalize $::env(FIGURES_OUTPUT)]
file mkdir [file dirname $output]
set channel [open $output.tmp w]
proc row {args} {
    puts $::channel [join $args "\t"]
}
row corner $corner

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    return [format %.3f [expr {$value / $::micron}]]
}

# clock ports
foreach clock {core_clk cfg_clk} {
    set port [get_ports $clock]
    row port_slew $clock [get_property $port slew_max_rise] [get_property $port slew_max_fall]
}

# worst slack by interface
set interfaces {
    luma_a {luma_a_valid luma_a_data[*]} {luma_a_ready}
    luma_b {luma_b_valid luma_b_data[*]} {luma_b_ready}
    tvec {tvec_valid tvec_data[*]} {tvec_ready}
    mv {mv_ready} {mv_valid mv_data[*]}
    cfg {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}
}
foreach {group inputs outputs} $interfaces {
    foreach {check delay} {setup max hold min} {
        foreach side {input output} {
            if {$side eq "input"} {
                set path [find_timing_paths -from [get_ports $inputs] -path_delay $delay]
            } else {
                set path [find_timing_paths -to [get_ports $outputs] -path_delay $delay]
            }
            if {[llength $path] != 1} {
                error "no $check path for the ${side}s of $group"
            }
            row port_slack $group $side $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
        }
    }
}

# leakage, without activity
set report [file rootname $output].power.rpt
report_power -digits 6 > $report
set power [open $report]
foreach line [split [read $power] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group leakage]} {
        row leakage [string tolower $group] $leakage
    }
}
close $power

# macros and clock gates
set masters [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
        dict incr masters $master
    }
}
dict for {master count} $masters {
    row cells $master $count
}

if {$corner eq "typical"} {
    # signal pins
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                row pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
                    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
            }
        }
    }

    # port nets, with their reach from the pin to the farthest cell
    set report [file rootname $output].nets.rpt
    file delete $report
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set net [$bterm getNet]
        set loads 0
        set driver -
        set reach 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [[$inst getMaster] getName]
            } else {
                incr loads
            }
            set cell [$inst getBBox]
            set reach [expr {max($reach, abs(([$cell xMin] + [$cell xMax]) / 2 - $x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $y))}]
        }
        if {[llength [$net getITerms]]} {
            report_net -digits 4 [$net getName] >> $report
        }
        row port_net [$bterm getName] [$net getName] [$bterm getIoType] $loads $driver [um $reach]
    }

    # supply straps above M6
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in {M7 M8 M9}} {
                    row strap $supply [[$box getTechLayer] getName] \
                        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
                }
            }
        }
    }

    # scan enable buffering by level from the port
    set level 0
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        incr level
        set next {}
        set cells [dict create]
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] || [string match ICG* $master]} {
                    continue
                }
                dict incr cells $master
                foreach driven [$inst getITerms] {
                    if {[[$driven getMTerm] getIoType] eq "OUTPUT" && [$driven getNet] ne "NULL"} {
                        lappend next [$driven getNet]
                    }
                }
            }
        }
        dict for {master count} $cells {
            row scan_enable_level $level $master $count
        }
        set nets $next
    }
}

# scan enable arrivals after a change at the port, without derates
unset_case_analysis [get_ports scan_en]
unset_timing_derate
unset_input_delay [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set port [sta::get_port_pin [get_ports scan_en]]
set port_early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
set port_late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
foreach kind {flop gate} {
    set reached($kind) 0
    set early($kind) 1e9
    set late($kind) -1e9
}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
    set master [get_property [$pin instance] ref_name]
    if {[string match SDFH* $master]} {
        set kind flop
    } elseif {[string match ICG* $master]} {
        set kind gate
    } else {
        error "scan_en ends at [get_full_name $pin] of a $master"
    }
    incr reached($kind)
    set early($kind) [expr {min($early($kind), [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late($kind) [expr {max($late($kind), [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
foreach kind {flop gate} {
    if {!$reached($kind)} {
        error "scan_en reaches no $kind"
    }
    row scan_enable $kind $reached($kind) [expr {$early($kind) - $port_early}] [expr {$late($kind) - $port_late}]
}

close $channel
file rename -force $output.tmp $output
puts "integration figures: $corner written to $output"
