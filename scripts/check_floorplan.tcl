set project [file normalize [file dirname [info script]]/..]
source $project/tech/kit.tcl
source $project/flow/outline.tcl

set database $project/build/flow/place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
    set database [file normalize $::env(FLOORPLAN_DB)]
}

set failures 0
proc fail {item message} {
    incr ::failures
    puts "FAIL $item: $message"
}
proc pass {item message} {
    puts "ok   $item: $message"
}
proc finish {} {
    set figures [expr {[info exists ::summary] ? ", $::summary" : ""}]
    if {$::failures} {
        puts "floorplan check: FAIL ($::failures findings$figures)"
        exit 1
    }
    puts "floorplan check: PASS ([string range $figures 2 end])"
    exit 0
}
proc um {value} {
    return [expr {double($value) / $::micron}]
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {![file exists $database]} {
    fail database "$database does not exist"
    finish
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# targets
set target_utilization 52.0
set utilization_tolerance 1.0
if {[info exists ::env(UTILIZATION_TOLERANCE)]} {
    set utilization_tolerance $::env(UTILIZATION_TOLERANCE)
}
set target_aspect 1.6
set aspect_tolerance 0.01
set max_halo 2.0
set min_channel 10.0
set abutment 0.1
set signal_layers {M2 M7}
set power_only_layers {M8 M9}

# flow settings
if {abs($outline(utilization) * 100 - $target_utilization) > 1e-6 || abs($outline(aspect) - $target_aspect) > 1e-6} {
    fail settings "the outline is sized for $outline(utilization) and $outline(aspect):1"
}
if {$outline(halo) > $max_halo || $outline(channel) < $min_channel} {
    fail settings "halo $outline(halo) um and channel $outline(channel) um break the limits of $max_halo and $min_channel um"
}
if {$kit(signal_layers) ne $signal_layers || $kit(power_layers) ne $power_only_layers} {
    fail settings "the kit routes signals on [join $kit(signal_layers) -] and keeps $kit(power_layers) for power"
}
foreach {what layer} [list minimum [lindex $signal_layers 0] maximum [lindex $signal_layers 1]] {
    set level [expr {$what eq "minimum" ? [$block getMinRoutingLayer] : [$block getMaxRoutingLayer]}]
    if {$level != [[$tech findLayer $layer] getRoutingLevel]} {
        fail layers "the database's $what signal routing layer is level $level, not $layer"
    }
}
if {$failures == 0} {
    pass settings "52% at 1.6:1, halo $outline(halo) um, channel $outline(channel) um, signals on [join $signal_layers -]"
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    fail outline [format "core aspect %.4f, the target is %.2f within %.2f" $aspect $target_aspect $aspect_tolerance]
} else {
    pass outline [format "core %.3f x %.3f um, aspect %.4f" [um [$core dx]] [um [$core dy]] $aspect]
}

# macros by name
set macro_area 0.0
set rams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$inst getName]
    if {[$master getName] eq "fakeram7_64x256"
            && [regexp {^u_cluster_([0-3])[./](?:[^./]+[./])*u_bank_([ab])([0-7])[./]u_ram$} $name -> cluster frame bank]
            && $bank % 4 == $cluster} {
        dict set rams [string toupper $frame]$bank $inst
    } elseif {[$master getName] eq "fakeram7_256x32"
            && [regexp {^u_vector_store[./](?:[^./]+[./])*u_vec_(fwd|bwd)_(above|prev0|prev1)[./]u_ram$} $name -> direction role]} {
        dict set rams ${direction}_$role $inst
    } else {
        fail macros "$name ([$master getName]) has no place in the floorplan"
    }
}

# starting utilization, from the cell area at synthesis
set property [odb::dbDoubleProperty_find $block synthesis_cell_area_um2]
if {$property eq "NULL"} {
    fail utilization "the database does not record the cell area at synthesis"
} else {
    set cell_area [$property getValue]
    set start [expr {100 * ($cell_area + $macro_area) / $core_area}]
    set text [format "%.2f%% at the start (%.0f um2 of cells and %.0f um2 of macros in %.0f um2 of core)" \
        $start $cell_area $macro_area $core_area]
    if {abs($start - $target_utilization) > $utilization_tolerance} {
        fail utilization "$text, the target is $target_utilization% within $utilization_tolerance"
    } else {
        pass utilization $text
    }
}

# core and die against the sizing in flow/outline.tcl
set before $failures
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit(site)]
    if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set sized_area [expr {($outline(cell_area) + $macro_area) / $outline(utilization)}]
set sized_height [expr {$row_height * round(sqrt($sized_area / $outline(aspect)) / $row_height)}]
set sized_width [expr {$site_width * round($sized_area / $sized_height / $site_width)}]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set rows [expr {round($core_height / $row_height)}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
if {abs($core_width - $sized_width) > 1e-6 || abs($core_height - $sized_height) > 1e-6} {
    fail outline [format "core %.3f x %.3f um, flow/outline.tcl sizes it %.3f x %.3f um" \
        $core_width $core_height $sized_width $sized_height]
}
foreach margin $margins {
    if {abs($margin - $outline(core_margin)) > 1e-6} {
        fail outline "die margins [join $margins {, }] um, flow/outline.tcl states $outline(core_margin) um"
        break
    }
}
if {abs($core_height / $row_height - $rows) > 1e-6 || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    fail outline "the core is not a whole number of rows and sites"
}

# core and die against the floorplan document's outline table
set document $project/doc/floorplan.rst
if {[info exists ::env(FLOORPLAN_DOC)]} {
    set document [file normalize $::env(FLOORPLAN_DOC)]
}
proc number {text} {
    return [string map {, {}} $text]
}
if {[catch {open $document} channel]} {
    fail outline "cannot read $document"
} else {
    set text [read $channel]
    close $channel
    set stated {}
    if {[regexp {\nstandard cells at synthesis +([0-9,.]+) um2} $text -> value]} {
        dict set stated cell_area [number $value]
    }
    if {[regexp {\ncore +([0-9.]+) x ([0-9.]+) um, ([0-9,]+) um2,\s+([0-9]+) rows, aspect ([0-9.]+)} $text -> width height area count ratio]} {
        dict set stated core [list $width $height [number $area] $count $ratio]
    }
    if {[regexp {\ndie +([0-9.]+) x ([0-9.]+) um} $text -> width height]} {
        dict set stated die [list $width $height]
    }
    foreach key {cell_area core die} {
        if {![dict exists $stated $key]} {
            fail outline "the outline table of [file tail $document] has no $key row"
        }
    }
    if {[dict exists $stated cell_area] && abs([dict get $stated cell_area] - $outline(cell_area)) > 0.5} {
        fail outline [format "the document sizes the core for %s um2 of cells, flow/outline.tcl for %.0f um2" \
            [dict get $stated cell_area] $outline(cell_area)]
    }
    if {[dict exists $stated core]} {
        lassign [dict get $stated core] width height area count ratio
        set measured [list $core_width $core_height $core_area $rows [expr {$core_width / $core_height}]]
        set tolerances {0.0005 0.0005 0.5 0 0.0005}
        foreach value [list $width $height $area $count $ratio] actual $measured tolerance $tolerances {
            if {abs($value - $actual) > $tolerance} {
                fail outline [format "core %.3f x %.3f um, %.0f um2, %d rows, aspect %.3f; the document states %s x %s um, %s um2, %s rows, aspect %s" \
                    {*}$measured $width $height $area $count $ratio]
                break
            }
        }
    }
    if {[dict exists $stated die]} {
        lassign [dict get $stated die] width height
        if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
            fail outline [format "die %.3f x %.3f um, the document states %s x %s um" $die_width $die_height $width $height]
        }
    }
}
if {$failures == $before} {
    pass outline [format "core %.3f x %.3f um (%.0f um2, %d rows), die %.3f x %.3f um, as sized and documented" \
        $core_width $core_height $core_area $rows $die_width $die_height]
}
set summary [format "core %.3f x %.3f um, aspect %.4f, die %.3f x %.3f um, start %s" \
    $core_width $core_height $aspect $die_width $die_height \
    [expr {[info exists start] ? [format %.2f%% $start] : "unknown"}]]

# stated place of each macro: edge, rank from the north or the west,
# orientation and the side that its pins face.
set plan {
    A4 {west 0 MY east}          B4 {west 1 R180 east}        A6 {west 2 MY east}          B6 {west 3 R180 east}
    A5 {east 0 R0 west}          B5 {east 1 MX west}          A7 {east 2 R0 west}          B7 {east 3 MX west}
    A0 {north 0 MY east}         B0 {north 1 R0 west}         A1 {north 2 MY east}         B1 {north 3 R0 west}
    A2 {south 0 R180 east}       B2 {south 1 MX west}         A3 {south 2 R180 east}       B3 {south 3 MX west}
    fwd_prev0 {north_pocket 0 MY east}    fwd_prev1 {north_pocket 1 R0 west}    fwd_above {north_pocket 2 MY east}
    bwd_prev0 {south_pocket 0 R180 east}  bwd_prev1 {south_pocket 1 MX west}    bwd_above {south_pocket 2 R180 east}
}

proc pin_sides {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            dict incr sides west
        } elseif {[$pin xMax] == [$box xMax]} {
            dict incr sides east
        } elseif {[$pin yMin] == [$box yMin]} {
            dict incr sides south
        } elseif {[$pin yMax] == [$box yMax]} {
            dict incr sides north
        } else {
            dict incr sides inside
        }
    }
    return [dict keys $sides]
}

set boxes {}
set before $failures
dict for {key place} $plan {
    if {![dict exists $rams $key]} {
        fail macros "no macro for $key"
        continue
    }
    set inst [dict get $rams $key]
    set name [$inst getName]
    lassign $place edge rank orient facing
    set box [$inst getBBox]
    dict set boxes $key [corners $box]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    if {[$inst getOrient] ne $orient} {
        fail orientation "$name is [$inst getOrient], the floorplan states $orient"
    }
    if {[pin_sides $inst] ne [list $facing]} {
        fail orientation "$name has its pins on its [join [pin_sides $inst] { and }] side, not facing $facing into the core"
    }
    set on_edge [switch $edge {
        west { expr {[$box xMin] == [$core xMin]} }
        east { expr {[$box xMax] == [$core xMax]} }
        north - north_pocket { expr {[$core yMax] - [$box yMax] <= $abutment * $micron} }
        south - south_pocket { expr {[$box yMin] - [$core yMin] <= $abutment * $micron} }
    }]
    if {!$on_edge} {
        fail macros "$name does not stand on the core's [lindex [split $edge _] 0] edge"
    }
}

# order along each edge, and abutment in the columns
foreach {edge axis} {west y east y north x south x north_pocket x south_pocket x} {
    set members [lsort -integer -index 1 [lmap {key place} $plan {
        if {[lindex $place 0] ne $edge || ![dict exists $boxes $key]} continue
        list $key [lindex $place 1]
    }]]
    set previous {}
    foreach member $members {
        set key [lindex $member 0]
        lassign [dict get $boxes $key] x1 y1 x2 y2
        if {$previous ne {}} {
            lassign [dict get $boxes $previous] px1 py1 px2 py2
            set gap [um [expr {$axis eq "y" ? $py1 - $y2 : $x1 - $px2}]]
            if {$gap < 0} {
                fail macros "$key is out of order or overlaps $previous on the $edge edge"
            } elseif {$edge in {west east} && $gap > $abutment} {
                fail macros [format "%s stands %.3f um from %s and does not abut it" $key $gap $previous]
            }
        }
        set previous $key
    }
}
foreach {pocket row} {north_pocket B1 south_pocket B3} {
    dict for {key place} $plan {
        if {[lindex $place 0] ne $pocket || ![dict exists $boxes $key]} continue
        lassign [dict get $boxes $key] x1 y1 x2 y2
        if {$x1 < [lindex [dict get $boxes $row] 2] || $x2 > [lindex [dict get $boxes A5] 0]} {
            fail macros "$key is not in the pocket between $row and the east column"
        }
    }
}

# channels: 10 um clear of macros and the core edge before every pin edge,
# and covered by a soft blockage
set channel [expr {round($min_channel * $micron)}]
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [corners [$blockage getBBox]]
    }
}
dict for {key box} $boxes {
    lassign $box x1 y1 x2 y2
    switch [lindex [dict get $plan $key] 3] {
        west { set strip [list [expr {$x1 - $channel}] $y1 $x1 $y2] }
        east { set strip [list $x2 $y1 [expr {$x2 + $channel}] $y2] }
        south { set strip [list $x1 [expr {$y1 - $channel}] $x2 $y1] }
        north { set strip [list $x1 $y2 $x2 [expr {$y2 + $channel}]] }
    }
    set blocked {}
    dict for {other other_box} $boxes {
        if {$other ne $key && [overlaps $strip $other_box]} {
            lappend blocked $other
        }
    }
    lassign $strip sx1 sy1 sx2 sy2
    if {$sx1 < [$core xMin] || $sy1 < [$core yMin] || $sx2 > [$core xMax] || $sy2 > [$core yMax]} {
        lappend blocked "the core edge"
    }
    if {[llength $blocked]} {
        fail channels "the pin edge of $key has less than $min_channel um before [join $blocked {, }]"
    }
    if {[lsearch -exact $soft $strip] < 0 && ![llength $blocked]} {
        fail channels "the channel before $key has no soft blockage"
    }
}
if {$failures == $before} {
    pass macros "[dict size $boxes] macros in place, orientation, order and channels"
}

# keep-outs: every cell placed and none inside a macro halo
set halo [expr {round($outline(halo) * $micron)}]
set grown [lmap box [dict values $boxes] {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]
}]
set intruders {}
set unplaced {}
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
        continue
    }
    set box [corners [$inst getBBox]]
    foreach area $grown {
        if {[overlaps $box $area]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
if {[llength $unplaced]} {
    fail placement "[llength $unplaced] of $cells cells are not placed, first [lrange $unplaced 0 4]"
}
if {[llength $intruders]} {
    fail keep-outs "[llength $intruders] cells inside the halo of a macro, first [lrange $intruders 0 4]"
} else {
    pass keep-outs "[expr {$cells - [llength $unplaced]}] placed cells, none inside the $outline(halo) um halo of a macro"
}

# ports: edge and layer
set column_low [lindex [dict get $boxes B6] 1]
set column_high [lindex [dict get $boxes A4] 3]
set interfaces {
    {luma_a_* luma_b_* tvec_* core_clk core_rst_n} west M6
    {mv_*} east M6
    {cfg_*} north M7
    {scan_*} south M7
}
set before $failures
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side {}
    foreach {patterns edge layer} $interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
                set wanted $layer
            }
        }
    }
    if {$side eq {}} {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            fail ports "$name belongs to no interface of the pin plan"
        }
        continue
    }
    incr ports
    set shapes {}
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            fail ports "$name is not placed"
        }
        lappend shapes {*}[$pin getBoxes]
    }
    if {![llength $shapes]} {
        fail ports "$name has no pin shape"
    }
    foreach shape $shapes {
        set layer [[$shape getTechLayer] getName]
        set on_edge [switch $side {
            west { expr {[$shape xMin] == [$die xMin]} }
            east { expr {[$shape xMax] == [$die xMax]} }
            north { expr {[$shape yMax] == [$die yMax]} }
            south { expr {[$shape yMin] == [$die yMin]} }
        }]
        if {!$on_edge} {
            fail ports "$name is not on the $side edge"
        }
        if {$layer ne $wanted} {
            fail ports "$name is on $layer, the $side edge uses $wanted"
        }
        if {$side eq "west" && ([$shape yMin] < $column_low || [$shape yMax] > $column_high)} {
            fail ports "$name does not lie over the west column"
        }
        if {$name eq "core_clk"} {
            set offset [um [expr {([$shape yMin] + [$shape yMax] - [$die yMin] - [$die yMax]) / 2.0}]]
            if {abs($offset) > 1.0} {
                fail ports [format "core_clk is %.2f um from the centre of the west edge" $offset]
            }
        }
    }
}
if {$failures == $before} {
    pass ports "$ports ports on their edges and layers"
}

# signal wiring and pins below M8
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set supply_shapes 0
set before $failures
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {!$supply && ([$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest)} {
                fail layers "signal net [$net getName] has wiring on [$layer getName]"
            }
            if {$supply && [$layer getName] in $power_only_layers} {
                incr supply_shapes
            }
        }
    }
}
if {$supply_shapes == 0} {
    fail layers "no supply straps on [join $power_only_layers { and }]"
}
if {$failures == $before} {
    pass layers "signals on [join $signal_layers -], $supply_shapes supply straps on [join $power_only_layers { and }]"
}

# scan
# the port that drives a net, through buffers
proc source_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [source_port [$input getNet]]
            }
        }
    }
    return ""
}

set plain {}
set scan_flops {}
set gates 0
set before $failures
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    switch -glob [$master getName] {
        SDFH* {
            lappend scan_flops $inst
            set enable [[$inst findITerm SE] getNet]
            if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
                fail scan "scan flop [$inst getName] does not take scan_en as its scan enable"
            }
        }
        ICG* {
            incr gates
            set enable [[$inst findITerm SE] getNet]
            if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
                fail scan "clock gate [$inst getName] does not take scan_en as its test enable"
            }
        }
        default { lappend plain [$inst getName] }
    }
}
if {[llength $plain]} {
    fail scan "[llength $plain] registers have no scan input, first [lrange $plain 0 4]"
}
if {$failures == $before} {
    pass scan "[llength $scan_flops] scan flops and $gates clock gates on scan_en"
}

# a chain runs from scan_in[i] through SI and QN, and through buffers and
# inverters, to scan_out[i]. The chains count as stitched once a scan input
# port reaches a scan flop.
proc chain_next {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_next [$out getNet]]
                }
            }
        }
    }
    return $found
}
proc reaches {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches [$out getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net ne "NULL" && [llength [chain_next $net]] > 0} {
        incr stitched
    }
}
set required [expr {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS)}]
if {$stitched == 0 && !$required} {
    puts "note scan: the chains are not stitched yet, so only the flops and clock gates are checked"
} else {
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while {$net ne "NULL" && ![reaches $net "scan_out\[$chain\]"]} {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                break
            }
            set inst [lindex $next 0]
            if {[dict exists $on_chain [$inst getName]]} {
                fail scan "[$inst getName] is on two chains or on a loop"
                break
            }
            dict set on_chain [$inst getName] $chain
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL" || ![reaches $net "scan_out\[$chain\]"]} {
            fail scan "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    if {[dict size $on_chain] != [llength $scan_flops]} {
        fail scan "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"
    } else {
        pass scan "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }
}

finish
