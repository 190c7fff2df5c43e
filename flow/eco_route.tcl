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
# every signal net is routed again from its guides, which the ECO session's
# incremental global route gave the nets that it changed. Routed with every
# untouched net's wires kept, the router stopped with DRT-1231 (a pin without
# an access point) on a pin of an untouched net, four times and on
# four different pins, the last two after 1 hour 40 minutes and 2 hours
# (runs E01 and E02). The session loads no timing views, to keep the
# router's memory down.
read_db $build/eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]
puts "eco route: wires of [route_clear_wires [$block getNets]] nets cleared"

route_detailed $reports/eco_route_drc.rpt 1
route_fill

check_antennas -report_file $reports/eco_antennas.rpt
write_db $build/eco.odb
puts "eco route: eco.odb written"
