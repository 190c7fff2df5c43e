source [file dirname [info script]]/../tech/kit.tcl
set_thread_count 8
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/place.odb
kit_read_libraries
read_sdc $project/constraints/galley_me_func.sdc
# scan_en free, so that the shift paths are timed and repaired too
unset_case_analysis [get_ports scan_en]
set db [ord::get_db]
set block [ord::get_db_block]

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan enable
# every scan flop and clock gate must take its SE from the scan_en port,
# through nothing but the buffers of placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [list $scan_enable]
for {set i 0} {$i < [llength $enable_nets]} {incr i} {
    foreach iterm [[lindex $enable_nets $i] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend enable_nets [net_of $inst Y]
        }
    }
}
set misplaced {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[net_of $inst SE] ni $enable_nets} {
        lappend misplaced [$inst getName]
    }
}
if {[llength $misplaced]} {
    error "[llength $misplaced] scan flops or clock gates have SE off scan_en, first [lindex $misplaced 0]"
}

# flops by clock domain
set domain_of [dict create]
foreach clock {core_clk cfg_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set flops [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domain_of $name]} {
        error "scan flop $name is clocked by neither core_clk nor cfg_clk"
    }
    dict lappend flops [dict get $domain_of $name] $inst
}

# synchroniser pairs
# a synchroniser's first stage is kept in the chain right ahead of its own
# second stage, so that no chain ends on it and it feeds no other flop.
set second_of [dict create]
set stages [dict create]
foreach inst [concat [dict get $flops core_clk] [dict get $flops cfg_clk]] {
    if {[regexp {^(.*)\.(first|q)\$_DFF} [$inst getName] -> prefix stage]} {
        dict set stages $prefix $stage $inst
    }
}
dict for {prefix found} $stages {
    if {![dict exists $found first]} {
        continue
    }
    if {![dict exists $found q]} {
        error "synchroniser $prefix has no second stage"
    }
    dict set second_of [[dict get $found first] getName] [dict get $found q]
}
set seconds [lmap inst [dict values $second_of] {$inst getName}]

# clock group of a flop: the clock gate that drives it, else its clock net
proc clock_group {inst} {
    set net [net_of $inst CLK]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

proc units {insts} {
    upvar second_of second_of seconds seconds
    set found {}
    foreach inst $insts {
        set name [$inst getName]
        if {$name in $seconds} {
            continue
        }
        set members [list $inst]
        if {[dict exists $second_of $name]} {
            lappend members [dict get $second_of $name]
        }
        lappend found [list {*}[centre $inst] $members [clock_group $inst]]
    }
    return $found
}

# split units into count groups of equal length, each sorted by x
proc split_by_x {units count} {
    set units [lsort -integer -index 0 $units]
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set groups {}
    set group {}
    set taken 0
    set index 1
    foreach unit $units {
        lappend group $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken >= round(double($total) * $index / $count) && $index < $count} {
            lappend groups $group
            set group {}
            incr index
        }
    }
    lappend groups $group
    return $groups
}

# chain order
# each chain takes a stripe of the core, runs north along its western half
# and back south along its eastern half, so both ends lie near the scan ports
# on the south edge.
proc stripe_order {units} {
    lassign [split_by_x $units 2] west east
    set order {}
    foreach unit [lsort -integer -index 1 $west] {
        lappend order {*}[lindex $unit 2]
    }
    foreach unit [lsort -decreasing -integer -index 1 $east] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

# snake over stripes of the given width, north in one and south in the next
proc snake {units width} {
    set stripes [dict create]
    foreach unit $units {
        dict lappend stripes [expr {[lindex $unit 0] / $width}] $unit
    }
    set order {}
    set north 1
    foreach stripe [lsort -integer [dict keys $stripes]] {
        set direction [expr {$north ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -integer $direction -index 1 [dict get $stripes $stripe]]
        set north [expr {!$north}]
    }
    return $order
}

# chain order
# neighbours in a chain share a clock gate wherever possible. The branches of
# different gates arrive up to 90 ps apart at the fast corner, and every
# step from one branch to another costs hold delay cells. The flops of each
# gate are taken in a snake over 10 um stripes, the gates follow one another
# in a snake over 60 um stripes by their centroids, and the whole sequence is
# cut into 15 chains of equal length.
set groups [dict create]
foreach unit [units [dict get $flops core_clk]] {
    dict lappend groups [lindex $unit 3] $unit
}
set centroids {}
dict for {group members} $groups {
    set x 0
    set y 0
    foreach unit $members {
        incr x [lindex $unit 0]
        incr y [lindex $unit 1]
    }
    set count [llength $members]
    lappend centroids [list [expr {$x / $count}] [expr {$y / $count}] $group]
}
set sequence {}
foreach centroid [snake $centroids [expr {60 * [$block getDbUnitsPerMicron]}]] {
    lappend sequence {*}[snake [dict get $groups [lindex $centroid 2]] [expr {10 * [$block getDbUnitsPerMicron]}]]
}
set total 0
foreach unit $sequence {
    incr total [llength [lindex $unit 2]]
}
set chains {}
set order {}
set index 1
set taken 0
foreach unit $sequence {
    lappend order {*}[lindex $unit 2]
    incr taken [llength [lindex $unit 2]]
    if {$index < 15 && $taken >= round(double($total) * $index / 15)} {
        lappend chains [list core_clk $order]
        set order {}
        incr index
    }
}
lappend chains [list core_clk $order]
puts "stitch: [dict size $groups] clock groups on core_clk"
# the cfg_clk flops get their own chain, which needs no lockup latch
lappend chains [list cfg_clk [stripe_order [units [dict get $flops cfg_clk]]]]

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_list [open $build/scan_chains.txt w]
puts $chain_list "# chain order instance"
set index 0
foreach chain $chains {
    lassign $chain clock order
    set last [lindex $order end]
    if {[regexp {\.first\$_DFF} [$last getName]]} {
        error "chain $index ends on the synchroniser stage [$last getName]"
    }

    # input port buffer
    set port [$block findBTerm scan_in\[$index\]]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    set port_box [$port getBBox]
    $buffer setLocation [$port_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm Y] connect $previous

    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [net_of $inst QN]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
        puts $chain_list "$index $position [string map {\\ {}} [$inst getName]]"
        incr position
    }

    # output port buffer, placed with the port, whose input was the tie
    set output [$block findBTerm scan_out\[$index\]]
    set driver {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$index\] has no port buffer"
    }
    set driver_input [$driver findITerm A]
    $driver_input disconnect
    $driver_input connect $previous

    puts [format "stitch: chain %2d %-8s %5d flops, %s to %s" $index $clock [llength $order] \
        [[lindex $order 0] getName] [$last getName]]
    incr index
}
close $chain_list

# every scan flop stitched exactly once
set stitched 0
foreach chain $chains {
    incr stitched [llength [lindex $chain 1]]
}
set total [expr {[llength [dict get $flops core_clk]] + [llength [dict get $flops cfg_clk]]}]
if {$stitched != $total} {
    error "$stitched of $total scan flops stitched"
}

# ties without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
            break
        }
    }
}

# scan enable of the clock gates
# the gates sit high in the clock tree and see the clock 300 ps ahead of the
# registers, so they take scan_en through a buffer of their own at the port
# instead of the end of the registers' tree.
set port_net [[$block findBTerm scan_en] getNet]
set gate_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] scan_enable_gate_buffer]
set port_box [[$block findBTerm scan_en] getBBox]
$gate_buffer setLocation [$port_box xMin] [[$block getCoreArea] yMin]
$gate_buffer setPlacementStatus PLACED
[$gate_buffer findITerm A] connect $port_net
set gate_net [odb::dbNet_create $block scan_enable_gates]
[$gate_buffer findITerm Y] connect $gate_net
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $gate_net
        incr gates
    }
}

# scan enable of the registers
# placement buffered scan_en for load alone, as a chain of about 46 buffers
# that reached the last flop 3.7 ns after the port (run F02). Those buffers
# are removed and the flops' enables hang on a tree built here: the enables
# are split in halves across the wider side until each group has at most
# FANOUT members, each group gets a buffer at its centre, and the same is
# done to those buffers, level by level, up to one root that the port drives.
set removed 0
set nets [list $port_net]
set loads {}
set buffers {}
for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match BUF* [[$inst getMaster] getName]] && $inst ne $gate_buffer} {
            lappend nets [net_of $inst Y]
            lappend buffers $inst
        } elseif {$inst ne $gate_buffer} {
            lappend loads $iterm
        }
    }
}
foreach inst $buffers {
    set output [net_of $inst Y]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
foreach iterm $loads {
    $iterm disconnect
}

# groups of nodes, each node {x y object}, with at most COUNT members
proc halves {nodes count} {
    if {[llength $nodes] <= $count} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $nodes]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [halves [lrange $sorted 0 [expr {$middle - 1}]] $count] [halves [lrange $sorted $middle end] $count]]
}

set nodes {}
foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    lappend nodes [list $x $y $iterm pin]
}
# fanout and buffer of each level from the flops up; the last repeats up
# to the root
set levels {
    48 BUFx12f_ASAP7_75t_L
    8 BUFx16f_ASAP7_75t_L
    6 BUFx16f_ASAP7_75t_L
}
set level 0
set tree_buffers 0
while {$level == 0 || [llength $nodes] > 1} {
    set step [expr {min($level, [llength $levels] / 2 - 1)}]
    lassign [lrange $levels [expr {2 * $step}] [expr {2 * $step + 1}]] fanout master
    set parents {}
    set index 0
    foreach group [halves $nodes $fanout] {
        set x 0
        set y 0
        foreach node $group {
            incr x [lindex $node 0]
            incr y [lindex $node 1]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set buffer [odb::dbInst_create $block [$db findMaster $master] scan_enable_${level}_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
        [$buffer findITerm Y] connect $net
        foreach node $group {
            lassign $node - - object kind
            if {$kind eq "pin"} {
                $object connect $net
            } else {
                [$object findITerm A] connect $net
            }
        }
        lappend parents [list $x $y $buffer buffer]
        incr index
        incr tree_buffers
    }
    set nodes $parents
    incr level
}
[[lindex $nodes 0 2] findITerm A] connect $port_net
puts "stitch: $removed scan enable buffers of placement removed, [llength $loads] flops on a tree of $tree_buffers buffers in $level levels"

# scan wire
set length 0
foreach inst [concat [dict get $flops core_clk] [dict get $flops cfg_clk]] {
    set net [net_of $inst SI]
    set box [$net getTermBBox]
    set length [expr {$length + [$box dx] + [$box dy]}]
}
puts [format "stitch: %d flops in %d chains, %.0f um of scan wire by HPWL" $stitched [llength $chains] \
    [expr {$length / double([$block getDbUnitsPerMicron])}]]

detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect

# scan enable latency
# from the root buffer's input to the flops' enables, at the slow corner by
# the placement estimate
kit_restrict
estimate_parasitics -placement
set root [lindex $nodes 0 2]
set start [get_property [get_pins [$root getName]/A] arrival_max_rise]
set arrivals {}
foreach net [get_nets scan_enable_net_0_*] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lappend arrivals [expr {[get_property $pin arrival_max_rise] - $start}]
    }
}
set arrivals [lsort -real $arrivals]
puts [format "stitch: scan enable reaches the flops %.0f to %.0f ps after the root buffer's input, slow corner, estimated" \
    [lindex $arrivals 0] [lindex $arrivals end]]
write_db $build/stitch.odb
