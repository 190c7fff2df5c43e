source [file dirname [info script]]/../tech/kit.tcl
source [file dirname [info script]]/route_common.tcl
set_thread_count 8
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# the router runs in a session of its own, without timing views, because the
# global-route session with both corners loaded reached 47 GB in detailed
# routing. The guides come with the database.
read_db $build/route_global.odb
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]

route_detailed $reports/route_drc.rpt 5
route_fill

check_antennas -report_file $reports/route_antennas.rpt
write_db $build/route.odb
