source [file dirname [info script]]/../tech/kit.tcl
source [file dirname [info script]]/route_common.tcl
set_thread_count 8
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# with nothing to repair, the routed database is the ECO's result
if {[file exists $build/eco_nothing_to_repair]} {
    file copy -force $build/route.odb $build/eco.odb
    puts "eco route: nothing repaired, route.odb taken as it is"
    exit 0
}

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
puts "eco route: wires of [route_clear_wires [$block getNets]] nets cleared"

route_detailed $reports/eco_route_drc.rpt 1
route_fill

check_antennas -report_file $reports/eco_antennas.rpt
write_db $build/eco.odb
