source [file dirname [info script]]/../tech/kit.tcl
source [file dirname [info script]]/route_common.tcl
set_thread_count 8
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/route.odb
set block [ord::get_db_block]

# timing views
# sign-off limits the clock slew at the typical corner, so the ECO loads it
# beside the slow and the fast one. The kit has one set of extraction rules,
# so every corner reads the same parasitics. They are read ahead of the SDC,
# whose port budgets count from the clock arrivals that they give.
define_corners slow typical fast
foreach corner {slow typical fast} {
    foreach lib [concat $kit(lib,$corner) $kit(macro_lib)] {
        read_liberty -corner $corner $lib
    }
}
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/eco_route.spef
}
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

proc timing {stage} {
    puts [format "%s: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, hold WNS %.1f ps at typical" \
        $stage [worst slow max] [worst fast min] [worst typical min]]
    report_tns -max -digits 1
    report_tns -min -digits 1
}

timing eco_start
report_check_types -max_slew -max_capacitance -violators > $reports/eco_start_electrical.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/eco_start_hold.rpt

# what the extraction shows against sign-off's limits: setup at slow, hold
# at every corner, slew and capacitance, and the registers' clock slew at
# typical, where sign-off's limit of 60 ps binds
proc clock_slew_at {scene} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach rf {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $rf [sta::find_scene $scene] max 0 3])}]
        }
    }
    return $worst
}
set clock_slew_limit 60.0
set misses {}
set setup [worst slow max]
if {$setup < 0} {
    lappend misses [format "setup %.1f ps at slow" $setup]
}
foreach scene {slow typical fast} {
    set slack [worst $scene min]
    if {$slack < 0} {
        lappend misses [format "hold %.1f ps at %s" $slack $scene]
    }
}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
    if {$count > 0} {
        lappend misses "$count $kind violations"
    }
}
set clock_slew [clock_slew_at typical]
if {$clock_slew > $clock_slew_limit} {
    lappend misses [format "clock slew %.1f ps at typical" $clock_slew]
}
puts [format "eco: register clock slew %.1f ps at typical" $clock_slew]

# with nothing to repair the routed database goes on as it is, and the route
# session copies it
set marker $build/eco_nothing_to_repair
file delete $marker $build/eco_placed.odb
if {![llength $misses]} {
    puts "eco: nothing to repair"
    set handle [open $marker w]
    puts $handle "route.odb meets hold, slew, capacitance and clock slew by its extraction"
    close $handle
    exit 0
}
puts "eco: to repair: [join $misses {, }]"

# cells as routed
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

remove_fillers
global_route -start_incremental

# the routed nets keep the extraction, and the nets that the repairs below
# make take the placement estimate, which is set ahead of the SPEF: without
# it the resizer timed its new nets without wire (EST-0027) and left 28 pins
# over the slew limit at sign-off (run S07). Set before the incremental
# route starts, it stops the repair with EST-0104 (run F06).
estimate_parasitics -placement
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/eco_route.spef
}

# slew and capacitance
# the repair at global route left some long write-data nets just under the
# limit by its estimate and over it once extracted (run S01). The new nets
# are timed by the placement estimate, which read the far pins of run F03's
# high-fanout nets at 0.4 to 0.6 of their extracted slew, so the margin is
# 20%.
repair_design -slew_margin 20 -cap_margin 10

# clock leaves
# a register that stands far from the rest of its leaf gets the leaf's slew
# at the end of a long wire (79 ps at typical against 60 for the write_first
# register of window writer A, run S01). Each such register gets a buffer of
# its own at the far end. The limit binds at typical and the slow corner
# reads about 7% more, so the bar here is the slow figure.
set clock_slew_bar 58.0
set far {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_bar} {
        set net [get_nets -of_objects $pin]
        dict lappend far [get_full_name $net] $pin
    }
}
set leaf 0
dict for {net pins} $far {
    set x 0
    set y 0
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] px py
        incr x $px
        incr y $py
    }
    set count [llength $pins]
    set location [list [expr {double($x) / $count / [$block getDbUnitsPerMicron]}] \
        [expr {double($y) / $count / [$block getDbUnitsPerMicron]}]]
    insert_buffer -load_pins $pins -buffer_cell $kit(clock_root) -location $location \
        -buffer_name eco_clock_leaf_$leaf -net_name eco_clock_leaf_$leaf
    incr leaf
}
puts "eco: [dict size $far] clock leaves with registers over $clock_slew_bar ps at slow, one buffer each"

# setup
# the repair at global route ended 5.2 ps short of setup by its estimate on
# a clock gate's enable (run F01), so the ECO repairs setup too when the
# extraction misses it. It runs ahead of the hold repair, which must not
# undo it.
if {$setup < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
}

# hold
set hold_margin 10
set before_hold [dict create]
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
unset_dont_use $kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use $kit(hold_cells)

# delay cells at their loads
# the repair times the nets that it makes by the placement estimate (until
# run F03 without wire), and keeps the extracted wire of the net that it
# splits. Where it leaves a delay cell
# halfway along that net, both halves are timed wrongly: in run S03 the cell
# hold36376 stood 60 um from its load, drove 13.3 fF at a 313 ps slew
# where the repair had seen 2.2 fF, and the clock gate enables behind it
# missed setup by 54.4 ps where the repair had read +108 ps. Each new delay
# cell is therefore moved to the centre of its loads before legalisation, so
# that the net that it drives is short, as the repair timed it, and the net
# that drives it keeps the length that its extraction gave. A chain of
# delay cells settles from its end, one cell a pass.
proc load_centre {net skip} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip || [$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
        incr count
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            continue
        }
        set box [$bterm getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
        incr count
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set delay_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        lappend delay_cells $inst
    }
}
foreach pass {1 2 3 4 5 6} {
    foreach inst $delay_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set centre [load_centre [$iterm getNet] $inst]
                if {[llength $centre]} {
                    $inst setLocation {*}$centre
                }
            }
        }
    }
}
puts "eco: [llength $delay_cells] delay cells moved to their loads"

# legalise only what changed
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![string match CORE_SPACER [[$inst getMaster] getType]]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
puts "eco: [llength $changed] cells added or resized"

# nets to route again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
    }
}
puts "eco: wires of [route_clear_wires [lsort -unique $nets]] nets cleared"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
timing eco_repaired
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt

global_connect
write_db $build/eco_placed.odb
