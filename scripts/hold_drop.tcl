# Hold drop diagnosis: the worst hold slack at the fast corner of every
# endpoint in one of three views of a flow build, for comparison with each
# other (runs/d04_hold_drop.rst). Not a check: it reports and decides
# nothing.
#   global2  route_global.odb, both corners, global-route parasitics: the
#            route stage's own view, in which its hold repair ends
#   global1  route_global.odb, the fast corner alone, global-route parasitics
#   final    final.odb, the fast corner alone, final.spef: sign-off's view
# HOLD_VIEW names the view, FLOW_BUILD the build's flow folder, HOLD_OUT the
# table (endpoint, slack in ps, startpoint). HOLD_REPORT, if set, names
# endpoints (one per line) whose worst hold path is reported in full, with
# the nets of those paths. HOLD_NETS, if set, names a table of the wire
# capacitance (fF, as report_net gives it) of each data input port's net.
source [file dirname [info script]]/check_setup.tcl
set view $::env(HOLD_VIEW)
set out [file normalize $::env(HOLD_OUT)]

if {$view eq "global2"} {
    read_global_view
    set scene [list -scenes fast]
} elseif {$view eq "global1"} {
    read_global_view fast
    set scene {}
} elseif {$view eq "final"} {
    read_final_view fast
    set scene {}
} else {
    error "hold drop: HOLD_VIEW is global2, global1 or final, not $view"
}

# the register that the SDC's port delays refer to (at_mean_arrival)
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "hold drop: port delays of [lindex [split $key ,] 0] refer to [lindex [split $key ,] 1]"
}

set paths [sta::find_timing_paths -path_delay min {*}$scene -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
        dict set worst $pin [list $slack [get_full_name [get_property $path startpoint]]]
    }
}
set channel [open $out w]
puts $channel "endpoint\tslack_ps\tstartpoint"
dict for {pin item} $worst {
    lassign $item slack start
    puts $channel [format "%s\t%.2f\t%s" $pin $slack $start]
}
close $channel
puts "hold drop: [dict size $worst] endpoints in $out"

if {[info exists ::env(HOLD_REPORT)]} {
    set handle [open [require $::env(HOLD_REPORT)]]
    set names [split [string trim [read $handle]] \n]
    close $handle
    foreach name $names {
        report_checks -path_delay min {*}$scene -to [get_pins $name] -format full_clock_expanded \
            -fields {slew cap input_pins nets} -digits 2
    }
}

if {[info exists ::env(HOLD_NETS)]} {
    # the wire capacitance that report_net gives, the larger of a range
    proc wire_capacitance {name} {
        sta::redirect_string_begin
        report_net -digits 3 $name
        set text [sta::redirect_string_end]
        if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
            error "hold drop: no wire capacitance in the report of net $name"
        }
        return [expr {$high eq "" ? $low : max($low, $high)}]
    }
    set channel [open [file normalize $::env(HOLD_NETS)] w]
    puts $channel "kind\tnet\twire_ff"
    set ports 0
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {[lsearch -exact {core_clk cfg_clk core_rst_n cfg_rst_n scan_en} $name] >= 0} {
            continue
        }
        puts $channel "port\t$name\t[wire_capacitance $name]"
        incr ports
    }
    set clocks 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            puts $channel "clock\t[$net getName]\t[wire_capacitance [$net getName]]"
            incr clocks
        }
    }
    close $channel
    puts "hold drop: wire capacitance of $ports input port nets and $clocks clock nets"
}
