source [file dirname [info script]]/../tech/kit.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/scan.odb
kit_read_libraries
read_sdc $project/constraints/galley_me_func.sdc
# scan_en free, so that the shift paths are timed and repaired too
unset_case_analysis [get_ports scan_en]
kit_restrict

# scan inputs at speed
# scan_en and scan_in are timed at speed in the shift mode only. Here the
# 625 ps port budget into the scan enables of 19,400 flops would lead the
# timing-driven placement and the stage's WNS (run S01), so their setup is
# left out, as in the later stages.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]

# constraints
set setup_report $reports/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $setup_report
if {[file size $setup_report] > 0} {
    error "check_setup finds unconstrained or unclocked logic, see $setup_report"
}

# global placement
# the density is held below the default because the cells fill a fifth of the
# room between the macros, and a denser cloud around the macro pins crowds the
# channels' mouths.
global_placement -timing_driven -density 0.55

# synthesis leaves one tie cell for each constant, so each load gets its own
foreach cell $kit(tie_cells) {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    set output [expr {[string match TIEHI* $cell] ? "H" : "L"}]
    repair_tie_fanout -separation 1 $library/$cell/$output
}

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
# wires longer than 150 um get repeaters here: in run F03 a 4-load net of
# about 240 um read 205 ps of slew by global route's estimate and 388 ps
# extracted (D03), a gap that no slew margin covers.
repair_design -max_wire_length 150

# legal placement
# port buffers start at their pins, over the macro columns, and must travel
# past the column and its channel, about 50 um.
detailed_placement -max_displacement {60 60}

# setup repair
# placement times with ideal clocks, so its margin is what the clock tree's
# skew and the later stages take from the worst path. From placement to
# sign-off, runs F06 to F14 dropped 81.5 to 92.9 ps, where the tree's delay
# cells sat on the worst paths, and run F15 dropped 47.7 ps to its worst path
# without a delay cell of global route. The margin lies midway, so that
# each of these runs falls within 23 ps of it.
set setup_margin 70
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 > $reports/place_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set paths [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set wns [get_property [lindex $paths 0] slack]
set tns 0.0
set summary [open $reports/place_paths.rpt w]
puts $summary [format "%-8s %-6s %-60s %s" slack stages startpoint endpoint]
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
        set tns [expr {$tns + $slack}]
    }
    if {[incr listed] > 50} {
        continue
    }
    set stages 0
    foreach point [get_property $path points] {
        if {[$point pin] ne "NULL" && [[$point pin] is_driver]} {
            incr stages
        }
    }
    puts $summary [format "%-8.1f %-6d %-60s %s" $slack $stages \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
puts [format "place: setup WNS %.1f ps, TNS %.1f ps over %d endpoints at the slow corner" $wns $tns [llength $paths]]
report_design_area
kit_check_vt

write_db $build/place.odb
