source [file dirname [info script]]/../tech/kit.tcl
set_thread_count 8
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set sdc $project/constraints/galley_me_func.sdc

# data inputs' extra hold margin, read by the SDC
set ::input_hold_margin 15

read_db $build/stitch.odb
kit_read_libraries
read_sdc $sdc
# scan_en free, so that the shift paths are timed and repaired too
unset_case_analysis [get_ports scan_en]
kit_restrict
set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# root clock gates
# the unit gates are gathered at the centre of the core, where the builder
# starts its H-tree, so that they hang on its first branches.
set core [$block getCoreArea]
set root [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match u_gate_*.u_icg [$inst getName]]} {
        lappend root_gates $inst
    }
}
# the gates drive their units' whole branches, whose first buffer an ICGx1
# reached at 141 ps of slew after extraction (run F02). ICGx4 takes 50 ps
# off every gated register's insertion by the placement estimate, and 28 of
# the builder's 190 delay buffers, which matched the other branches to it.
set root_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach inst $root_gates {
    $inst swapMaster $root_gate_master
    set moved [distance [centre $inst] $root]
    $inst setLocation {*}$root
    puts [format "cts: root gate %-28s moved %.1f um to the centre" [$inst getName] [expr {double($moved) / $microns}]]
}
detailed_placement

# macro clock pins off the tree
# the builder would give the RAMs a tree of their own, clocked apart from the
# registers they exchange data with, so their clock pins are taken off and
# joined to the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    lappend macro_clocks [list $inst [$net getName]]
    $pin disconnect
}

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf $kit(clock_root) -buf_list $kit(clock_buffers) \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# macro clock pins onto the register tree
# each RAM gets a clock buffer of its own beside its clock pin. The buffer is
# fed from the net of the RAM's gated branch whose arrival, plus the buffer
# and the wire to it, comes nearest the median arrival at the branch's
# registers, so that the RAM is clocked with the registers it exchanges data
# with. The buffer and wire were measured on the first tree at 55 ps and
# 0.4 ps/um from the feeding driver.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tap_master [$db findMaster BUFx8_ASAP7_75t_L]
set tap_delay 55.0
set tap_wire 0.4

proc sta_net {net} {
    return [get_nets [$net getName]]
}

set index 0
foreach entry $macro_clocks {
    lassign $entry inst name
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_centre [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

    set branch [list [$block findNet $name]]
    set arrivals {}
    for {set i 0} {$i < [llength $branch]} {incr i} {
        set net [lindex $branch $i]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [string match BUF* $master] && ![string match clkbuf_ram_* [[$iterm getInst] getName]]} {
                lappend branch [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        foreach pin [get_pins -of_objects [sta_net $net]] {
            if {[get_property $pin direction] eq "input" && [string match SDFH* [[[$pin instance] cell] name]]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
    }
    if {![llength $arrivals]} {
        error "no register under $name for [$inst getName]"
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    set best ""
    foreach net $branch {
        set driver [get_pins -of_objects [sta_net $net] -filter "direction == output"]
        set arrival [get_property $driver arrival_max_rise]
        set gap [expr {double([distance [centre [sta::sta_to_db_inst [$driver instance]]] $pin_centre]) / $microns}]
        set estimate [expr {$arrival + $tap_delay + $tap_wire * $gap}]
        set cost [expr {abs($estimate - $target) + 0.05 * $gap}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $estimate
        }
    }

    set tap [odb::dbInst_create $block $tap_master clkbuf_ram_$index]
    $tap setLocation {*}$pin_centre
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block clknet_ram_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $best
    [$tap findITerm Y] connect $tap_net
    [$inst findITerm clk] connect $tap_net
    puts [format "cts: %-45s from %-36s arrival %.0f ps, registers' median %.0f ps" [$inst getName] \
        [$best getName] $best_arrival $target]
    lappend ram_targets $inst $target
    incr index
}

# legalise the tree
# the builder can leave a buffer over the north row of RAMs, which is 123
# rows tall, beyond the placer's default reach.
detailed_placement -max_displacement {60 60}

estimate_parasitics -placement

# far registers
# a register that stands far from the rest of its leaf gets the leaf's slew
# at the end of a long wire: 79 ps at typical against the limit of 60 for
# the write_first register of window writer A (run S01), where the ECO had
# to add buffers after routing (run E01). Here, before routing, such
# registers of one leaf within 10 um of the first of them share a buffer at
# their centre; one buffer for all of a leaf's far registers left those at
# opposite ends of the leaf at up to 98 ps by the estimate. The limit of 60
# ps binds at typical, and extraction reads the far pins higher than this
# slow placement estimate: u_writer_b.write_data[98]/CLK 63.4 ps at typical
# against 51.2 estimated (run F06, 1.24 times), and a pin of run F07 61.2 ps
# against at most 52 (1.18 times or more). Either sent the routed database
# to the ECO and its routing. The bar takes 1.3 times, so that a pin just
# under it lands near 58 ps at typical.
set clock_slew_bar 45.0
set reach [expr {10 * $microns}]
# a buffer's input joins the leaf net at its group's centre, which can
# lengthen the wire to the leaf's other registers: with one pass, 14 buffers
# on 8 leaves left u_writer_b.write_data[77] at 50.3 ps (run F08, stopped
# after the tree). The step therefore runs again on what is still over the
# bar, at most four passes.

# the registers at the ports stay on their leaves. A far buffer adds a stage
# of insertion, and it put mv_data[33] and mv_data[35] 35 ps behind the rest
# of the mv interface, 52.6 ps of skew against the port clock bar of 37 ps
# (run F10).
set port_registers {}
set port_interfaces {}
foreach {interface inputs outputs} {
    luma_a {luma_a_valid luma_a_data[*]} {luma_a_ready}
    luma_b {luma_b_valid luma_b_data[*]} {luma_b_ready}
    tvec {tvec_valid tvec_data[*]} {tvec_ready}
    mv {mv_ready} {mv_valid mv_data[*]}
    cfg {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}
} {
    set pins {}
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
        foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock==1"] {
            dict set pins [get_full_name $clock_pin] 1
        }
    }
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            dict set pins [get_full_name $pin] 1
        }
    }
    foreach name [dict keys $pins] {
        dict set port_registers $name 1
    }
    dict set port_interfaces $interface [dict keys $pins]
}

# a port register far from its leaf moves to the leaf of the same branch
# whose registers stand nearest it. mv_data[33] and mv_data[35] hung 67 um
# east of a sequencer leaf, beside the leaf of the other mv registers.
proc clock_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
set branches {}
set seen {}
foreach pin [all_registers -clock_pins] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        dict lappend branches [clock_root $net] $net
    }
}
set moved 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_bar || ![dict exists $port_registers [get_full_name $pin]]} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set own [$iterm getNet]
    set here [centre $inst]
    set best ""
    foreach net [dict get $branches [clock_root $own]] {
        if {$net eq $own} {
            continue
        }
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                set gap [distance [centre [$sink getInst]] $here]
                if {$best eq "" || $gap < $best_gap} {
                    set best $net
                    set best_gap $gap
                }
            }
        }
    }
    if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        puts [format "cts: %s from %s to %s, %.1f um from its nearest register" [get_full_name $pin] \
            [$own getName] [$best getName] [expr {double($best_gap) / $microns}]]
        incr moved
    }
}
if {$moved} {
    estimate_parasitics -placement
}
puts "cts: [dict size $port_registers] port registers kept on their leaves, $moved moved to a nearer leaf"
set leaf 0
set far {}
for {set pass 1} {$pass <= 4} {incr pass} {
    # groups of {net x y pins}
    set groups {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $clock_slew_bar || [dict exists $port_registers [get_full_name $pin]]} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] px py
        set found -1
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] gnet gx gy gpins
            if {$gnet eq $net && abs($gx - $px) + abs($gy - $py) <= $reach} {
                set found $i
                break
            }
        }
        if {$found < 0} {
            lappend groups [list $net $px $py [list $pin]]
        } else {
            lset groups $found 3 [concat $gpins [list $pin]]
        }
    }
    if {![llength $groups]} {
        break
    }
    foreach group $groups {
        lassign $group net gx gy pins
        dict set far $net 1
        set x 0
        set y 0
        foreach pin $pins {
            lassign [centre [sta::sta_to_db_inst [get_cells -of_objects $pin]]] px py
            incr x $px
            incr y $py
        }
        set count [llength $pins]
        set location [list [expr {double($x) / $count / $microns}] [expr {double($y) / $count / $microns}]]
        insert_buffer -load_pins $pins -buffer_cell $kit(clock_root) -location $location \
            -buffer_name clkbuf_far_$leaf -net_name clknet_far_$leaf
        incr leaf
    }
    puts "cts: pass $pass, [llength $groups] buffers for the registers over $clock_slew_bar ps at slow"
    detailed_placement -max_displacement {60 60}
    estimate_parasitics -placement
}
puts "cts: $leaf buffers for the registers over $clock_slew_bar ps at slow on [dict size $far] clock leaves"

# port registers of one interface
# the data registers of an input or output interface hang behind the clock
# gates that synthesis infers from their load enables, and the builder
# balances those gated subtrees against the ungated leaves that clock the
# interface's handshake registers only coarsely: on run F14's final views
# luma_b's in_ready and marked were clocked at 458 ps at slow on an ungated
# leaf and its out_data registers behind their gate at up to 509 ps, a
# spread of 51 ps against the port clock bar of 37 (by the estimate here,
# 46.5 ps on F14's stitched database). Each interface on core_clk is
# therefore balanced here, at slow and by the placement estimate, in two
# steps. A clock gate whose registers' median comes later than that of the
# interface's earliest gated group by more than the tolerance takes its clock
# from the buffer of its own delay chain that comes nearest to closing the
# gap. Then, while the interface's spread is over the goal, the earliest
# registers of one leaf get a buffer of their own, which is kept only if it
# narrows the spread. On F14's stitched database this took luma_b from 46.5
# to 18.4 ps and tvec from 26.4 to 7.9 ps, and left luma_a at 19.5 and mv at
# 9.8 ps.
set port_tolerance 8.0
set port_goal 15.0
set port_delay_cell BUFx4_ASAP7_75t_L

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# the clock gate that a register's clock passes last, or "" for none
proc register_gate {pin} {
    set block [ord::get_db_block]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set net [[$inst findITerm [get_property [get_pins $pin] lib_pin_name]] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc interface_spread {pins} {
    set values {}
    foreach pin $pins {
        lappend values [arrival $pin]
    }
    set values [lsort -real $values]
    return [list [lindex $values 0] [median $values] [lindex $values end]]
}

proc remove_unloaded_buffers {net} {
    # removes the buffers that drive nothing any more, upward from net
    while {$net ne "NULL" && $net ne ""} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""
                || ![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

set retapped 0
set port_buffers 0
set port_trials 0
foreach interface [dict keys $port_interfaces] {
    set pins [dict get $port_interfaces $interface]
    # the register port's bar is 300 ps, and its tree is cfg_clk's own
    if {$interface eq "cfg"} {
        continue
    }
    lassign [interface_spread $pins] low middle high
    set before [expr {$high - $low}]

    # gated groups
    set gated {}
    foreach pin $pins {
        set gate [register_gate $pin]
        if {$gate ne ""} {
            dict lappend gated [$gate getName] [arrival $pin]
        }
    }
    if {[dict size $gated] > 1} {
        set floor ""
        dict for {gate values} $gated {
            set mean [median $values]
            if {$floor eq "" || $mean < $floor} {
                set floor $mean
            }
        }
        dict for {gate values} $gated {
            set excess [expr {[median $values] - $floor}]
            if {$excess <= $port_tolerance} {
                continue
            }
            set inst [$block findInst $gate]
            set clock_iterm [$inst findITerm CLK]
            set own [$clock_iterm getNet]
            set now [arrival $gate/CLK]
            # the buffers of its own chain, upward
            set best ""
            set best_gap $excess
            set net $own
            while 1 {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
                set upstream [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
                if {![llength $upstream]} {
                    break
                }
                set gain [expr {$now - [get_property $upstream arrival_max_rise]}]
                if {abs($excess - $gain) < $best_gap} {
                    set best $net
                    set best_gap [expr {abs($excess - $gain)}]
                    set best_gain $gain
                }
            }
            if {$best ne ""} {
                $clock_iterm disconnect
                $clock_iterm connect $best
                remove_unloaded_buffers $own
                puts [format "cts: %s gate %s %.1f ps after the earliest gated group, clock taken from %s, %.1f ps earlier" \
                    $interface $gate $excess [$best getName] $best_gain]
                incr retapped
            }
        }
        estimate_parasitics -placement
    }

    # early registers. The earliest registers of one leaf get a buffer of
    # their own, which adds 27 to 41 ps by the estimate; a buffer that does
    # not narrow the interface's spread is taken out again, and its leaf is
    # not tried again. The step ends once the spread is within the goal.
    set refused {}
    for {set round 1} {$round <= 8} {incr round} {
        lassign [interface_spread $pins] low middle high
        set spread [expr {$high - $low}]
        if {$spread <= $port_goal} {
            break
        }
        set first ""
        foreach pin $pins {
            set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            if {![dict exists $refused $net] && ($first eq "" || [arrival $pin] < $first_arrival)} {
                set first $pin
                set first_arrival [arrival $pin]
                set first_net $net
            }
        }
        if {$first eq "" || $first_arrival > $middle - $port_tolerance} {
            break
        }
        set group {}
        set x 0
        set y 0
        foreach pin $pins {
            if {[get_full_name [get_nets -of_objects [get_pins $pin]]] eq $first_net
                    && [arrival $pin] < $first_arrival + $port_tolerance} {
                lappend group $pin
                lassign [centre [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]] px py
                incr x $px
                incr y $py
            }
        }
        set count [llength $group]
        set location [list [expr {double($x) / $count / $microns}] [expr {double($y) / $count / $microns}]]
        insert_buffer -load_pins [get_pins $group] -buffer_cell $port_delay_cell -location $location \
            -buffer_name clkbuf_port_$port_trials -net_name clknet_port_$port_trials
        incr port_trials
        # the command appends a number to the names, so the buffer is found
        # as the driver of the registers' new clock net
        set inst ""
        set register [sta::sta_to_db_inst [get_cells -of_objects [get_pins $first]]]
        foreach iterm [[[$register findITerm [get_property [get_pins $first] lib_pin_name]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "" || ![string match clkbuf_port_* [$inst getName]]} {
            error "no port buffer ahead of $first"
        }
        detailed_placement -max_displacement {60 60}
        estimate_parasitics -placement
        lassign [interface_spread $pins] new_low new_middle new_high
        set new_spread [expr {$new_high - $new_low}]
        if {$new_spread < $spread - 1.0} {
            incr port_buffers
            puts [format "cts: %s %d registers at %.1f ps get %s, spread %.1f ps, %.1f before" \
                $interface $count $first_arrival [$inst getName] $new_spread $spread]
        } else {
            set upstream [[$inst findITerm A] getNet]
            set own [[$inst findITerm Y] getNet]
            set loads {}
            foreach iterm [$own getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lappend loads $iterm
                }
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $upstream
            }
            puts [format "cts: %s %d registers at %.1f ps, %s would leave a spread of %.1f ps against %.1f, taken out" \
                $interface $count $first_arrival [$inst getName] $new_spread $spread]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $own
            dict set refused $first_net 1
            estimate_parasitics -placement
        }
    }
    lassign [interface_spread $pins] low middle high
    puts [format "cts: %s port registers %.1f to %.1f ps at slow, spread %.1f ps, %.1f before" \
        $interface $low $high [expr {$high - $low}] $before]
}
puts "cts: $retapped clock gates of port registers take an earlier tap, $port_buffers clock buffers delay early port registers"
set worst_clock_slew 0.0
set worst_port_slew 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
    if {[dict exists $port_registers [get_full_name $pin]]} {
        set worst_port_slew [expr {max($worst_port_slew, $slew)}]
    }
}
puts [format "cts: worst register clock slew %.1f ps at slow, estimated, %.1f ps at the port registers" \
    $worst_clock_slew $worst_port_slew]

foreach {inst target} $ram_targets {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "cts: %-45s clocked at %.0f ps, %+.0f ps from its registers' median" [$inst getName] \
        $arrival [expr {$arrival - $target}]]
}
foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene -digits 1
    report_clock_latency -scenes $scene -digits 1
}
write_db $build/cts_tree.odb

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# scan inputs at speed
# the stage frees scan_en after reading the SDC so that the scan paths get
# hold repair. Their setup at 800 MHz serves no function, cannot be met
# from the 625 ps port budget into the 19,400 scan enables, and stalls
# repair_timing on the first endpoint, so repair leaves it to the shift mode.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]

# repair
# the setup margin is what global route and extraction take from the tree's
# estimate. Runs F06 to F14 read 5.5 to 19.3 ps below the tree once routed,
# and run F15's worst path without a delay cell of global route 24.1 ps
# below, so the margin of 15 ps lies midway. The hold margin covers the
# router's detours on the short scan paths and the 4 to 6 ps by which flat
# timing reads worse than the block alone. It
# equals the margin of the repair at global route, whose every delay cell
# costs an incremental global route: with 10 ps here, 17,857 endpoints fell
# under its 20 ps, and its hold repair had not finished after 75 minutes.
set setup_margin 15
set hold_margin 20
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# hold
# nearly every scan path needs a delay, and one delay cell does the work of
# three small buffers, so the cells barred by the platform's *xp* rule are
# freed for hold repair alone.
unset_dont_use $kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use $kit(hold_cells)

detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
file delete $reports/cts_skew.rpt $reports/cts_latency.rpt
foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene -digits 1 >> $reports/cts_skew.rpt
    report_clock_skew -hold -scenes $scene -digits 1 >> $reports/cts_skew.rpt
    report_clock_latency -scenes $scene -digits 1 >> $reports/cts_latency.rpt
}
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

set clock_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
        incr clock_buffers
    }
}
proc worst {scene delay} {
    set paths [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    return [get_property [lindex $paths 0] slack]
}
puts [format "cts: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d clock buffers" \
    [worst slow max] [worst fast min] $clock_buffers]
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
kit_check_vt

write_db $build/cts.odb
