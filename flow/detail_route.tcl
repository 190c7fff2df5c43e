source [file dirname [info script]]/../tech/kit.tcl
set_thread_count 8
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# the router runs in a session of its own, without timing views, because the
# global-route session with both corners loaded reached 47 GB in detailed
# routing. The guides come with the database.
read_db $build/route_global.odb
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]

pin_access
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -drc_report_iter_step 5

# fill
# filler cells carry only the rails, so they go in after routing and keep
# the router's instance count down. Each flavour needs its own fill, because
# the placer keeps the implant of a gap equal to that of its neighbours.
set fill {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
check_placement -verbose
global_connect

check_antennas -report_file $reports/route_antennas.rpt
write_db $build/route.odb
