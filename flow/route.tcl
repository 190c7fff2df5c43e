source [file dirname [info script]]/../tech/kit.tcl
set_thread_count 8
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/cts.odb
kit_read_libraries
set ::clock_tree_built 1

# data inputs' extra hold margin, read by the SDC
# the worst data inputs signed off 16 to 17 ps below this stage's estimate
# (runs F11 and F12), register paths about 10 ps at most. With 15 ps more
# here the inputs stop being the block's worst hold paths.
set ::input_hold_margin 15
read_sdc $project/constraints/galley_me_func.sdc
# scan_en free, so that the shift paths are timed and repaired too
unset_case_analysis [get_ports scan_en]
kit_restrict
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# scan inputs at speed, left to the shift mode as in the clock tree stage
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]

proc worst {scene delay} {
    set paths [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    return [get_property [lindex $paths 0] slack]
}

proc timing {stage} {
    puts [format "%s: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $stage [worst slow max] [worst fast min]]
    report_tns -max -digits 1
    report_tns -min -digits 1
}

# global route
# M8 and M9 carry only the supply. M2 loses half of its tracks to the rails
# and the cells' pins, and M3 carries the pin access from M2.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
timing route_global

# repair against global-route parasitics
# the repair is the last before detailed routing, so it keeps margins for
# what extraction reads beyond the estimate: with the platform's RC table a
# scan path met hold here by 7 ps and missed by 15.5 ps once extracted, and
# long write-data nets met the 320 ps slew limit here and read up to 386 ps
# (run S01). The RC table now comes from this design's extraction, and the
# margins stay: 20 ps of hold, and 10% of the slew and capacitance limits.
# With the RC table of run F02 this estimate read R07's database at -26.1 ps
# of setup where the router's extraction read -28.4 ps (R08), which 5 ps of
# setup margin covers.
#
# Run F03 (D03): global route read +1.0 ps of setup after its hold repair,
# which protected no setup margin and spent 52 ps of it, and extraction read
# -9.1 ps; the hold repair now keeps the setup margin, which is 15 ps. Its
# estimate read the far pins of high-fanout and long nets at 0.5 to 0.8 of
# their extracted slew; fanout is now limited to 32 (kit_restrict) and long
# wires get repeaters, and the slew margin is 25%, which the scan-enable leaf
# of 23 loads (275 ps estimated, 359 ps extracted) needs.
# With those changes run F06 read +73.2 ps after the repair and +80.3 ps
# extracted. Since then sign-off has read 16.4 ps above this stage (F15) to
# 5.0 ps below it (F13), so the estimate stands without a setup margin, and
# the hold repair may not take the worst path below where the stage found
# it.
set setup_margin 0
set hold_margin 20
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 150
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# hold repair keeps the setup that the stage read
# in run F15 one delay cell of 111.6 ps on u_gradient_b.line_below[8] took
# its path from +150.3 to +25.5 ps, while the worst path before the repair
# read +66.4 ps, and sign-off read the same path worst at +41.9. The repair
# may spend only the stage's setup margin of the WNS that it starts from: on
# F15's tree, with 10 ps, the same cell came out at 94.7 ps and the stage
# ended at +44.4 ps (run R29).
set hold_setup_margin [expr {max($setup_margin, [worst slow max] - $setup_margin)}]
puts [format "route: hold repair keeps %.1f ps of setup" $hold_setup_margin]

# smallest delay cell only
# the repair takes one delay cell for the whole design, the one with the most
# delay per area, which is HB4xp67: 45 to 53 ps at fast and 89 to 112 ps at
# slow. The shortfalls here are a few picoseconds, and on run F15's final
# views the eleven worst paths at slow, +41.9 to +79.1 ps, each carried one
# such cell of this stage, of 107 to 118 ps; without them the worst path was
# +79.9 ps. HB1xp67 gives 21 ps at fast for 40 ps at slow.
set hold_cell [lsearch -inline $kit(hold_cells) HB1xp67*]
if {$hold_cell eq ""} {
    error "no HB1xp67 among the hold cells $kit(hold_cells)"
}
proc count_cells {master} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            incr count
        }
    }
    return $count
}
set hold_cells_before [count_cells $hold_cell]
unset_dont_use $hold_cell
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 30
set_dont_use $hold_cell
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
timing route_repaired

# a second hold round
# the repair ends at its margin with its new cells where it put them; their
# legalisation and the routes that follow took the worst hold, a RAM input,
# from +20.0 to +6.6 ps in run F04. Extraction reads 8 to 15 ps below global
# route (F03 +10.1 to +2.3, F06 +12.2 to +0.1, F07 +20.0 to +5.4), so a
# first round that ends at +10.7 ps (run F09, stopped before detailed
# routing) would leave the ECO a hold repair. Below the margin the repair
# runs once more on the legal placement.
if {[worst fast min] < $hold_margin} {
    unset_dont_use $hold_cell
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 30
    set_dont_use $hold_cell
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/route_congestion_repair2.rpt
    estimate_parasitics -global_routing
    timing route_repaired_again
}

puts "route: [expr {[count_cells $hold_cell] - $hold_cells_before}] $hold_cell delay cells added"

report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 > $reports/route_global_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 > $reports/route_global_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_electrical.rpt

# antennas
# the technology LEF of ASAP7 carries no antenna rules, so the check is
# expected to find nothing and there is no diode to repair with.
check_antennas -report_file $reports/route_global_antennas.rpt

global_connect
write_db $build/route_global.odb

# gate for detailed routing
# the router would spend an hour on a database that must be redone, so it
# starts only with nearly met timing. Congestion already stops global_route.
set setup_floor -20
set hold_floor -5
if {[worst slow max] < $setup_floor || [worst fast min] < $hold_floor} {
    error "timing after global route is too far from met for detailed routing"
}
