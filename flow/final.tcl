source [file dirname [info script]]/../tech/kit.tcl
set_thread_count 8
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/eco.odb
kit_read_libraries
set block [ord::get_db_block]

# the platform gives the supply layers no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# views
# written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# extracted timing
# the kit has one set of extraction rules, read once for each corner
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}

# constraints after the parasitics, because the port budgets count from the
# clock arrivals that they give, as in sign-off
set ::clock_tree_built 1
read_sdc $project/constraints/galley_me_func.sdc
# scan_en free, so that the shift paths are timed and repaired too
unset_case_analysis [get_ports scan_en]
kit_restrict
set_propagated_clock [all_clocks]

# scan inputs at speed, left to the shift mode as in the earlier stages
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]

proc worst {scene delay} {
    set paths [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    return [get_property [lindex $paths 0] slack]
}

file delete $reports/final_skew.rpt $reports/final_latency.rpt
foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene -digits 1 >> $reports/final_skew.rpt
    report_clock_skew -hold -scenes $scene -digits 1 >> $reports/final_skew.rpt
    report_clock_latency -scenes $scene -digits 1 >> $reports/final_latency.rpt
}
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 > $reports/final_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
puts [format "final: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, extracted" [worst slow max] [worst fast min]]
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
kit_check_vt
