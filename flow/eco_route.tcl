source [file dirname [info script]]/../tech/kit.tcl
set_thread_count 8
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# routing
# routed incrementally, keeping the untouched nets' wires, the router stopped
# twice with DRT-1231 on pins of untouched nets that it had ripped up beside
# a violation (run E01). Every signal net is therefore routed again from its
# guides: the untouched nets keep those of the detail stage and the cleared
# ones get the guides of the ECO's incremental global route. The session
# loads no timing views, to keep the router's memory down.
read_db $build/eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco route: wires of $cleared nets cleared"

pin_access
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 1

# fill
set fill {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
check_placement -verbose
global_connect

check_antennas -report_file $reports/eco_antennas.rpt
write_db $build/eco.odb
