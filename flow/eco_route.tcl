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
# the ECO session cleared the wires of the nets whose pins it changed, and
# their guides come from its incremental global route. Every other net keeps
# its wires. Routed that way, the router stopped twice with DRT-1231 on pins
# of untouched nets that it had ripped up beside a violation (run E01), so
# eco_route.sh runs this session again with those pins listed in
# ECO_ROUTE_PINS, whose nets then lose their wires too and are routed from
# the detail stage's guides. With ECO_ROUTE_FULL set to 1, every signal net
# is routed again from its guides. The session loads no timing views, to
# keep the router's memory down.
read_db $build/eco_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]

if {$::env(ECO_ROUTE_FULL) eq "1"} {
    set nets [$block getNets]
} else {
    set nets {}
    set handle [open $::env(ECO_ROUTE_PINS)]
    foreach name [split [string trim [read $handle]] "\n"] {
        if {$name eq ""} {
            continue
        }
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
            lappend nets [$iterm getNet]
            continue
        }
        # the router names a port's pin PIN/port
        set bterm [$block findBTerm [regsub {^PIN/} $name {}]]
        if {$bterm eq "NULL"} {
            error "eco route: pin $name named by the router is not in the database"
        }
        lappend nets [$bterm getNet]
    }
    close $handle
}
puts "eco route: wires of [route_clear_wires $nets] more nets cleared"

route_detailed $reports/eco_route_drc.rpt 1
route_fill

check_antennas -report_file $reports/eco_antennas.rpt
write_db $build/eco.odb
puts "eco route: eco.odb written"
