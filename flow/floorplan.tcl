source [file dirname [info script]]/../tech/kit.tcl
source $project/flow/outline.tcl
set build $::env(FLOW_BUILD)

kit_read_lefs
kit_read_libraries
read_verilog $build/synth/galley_me.v
link_design galley_me

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc dbu {value} {
    return [expr {round($value * $::micron)}]
}
proc um {value} {
    return [expr {double($value) / $::micron}]
}

# areas at synthesis
set cell_area 0.0
set macro_area 0.0
set window_rams {}
set vector_rams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch [$master getName] {
            fakeram7_64x256 { lappend window_rams $inst }
            fakeram7_256x32 { lappend vector_rams $inst }
            default { error "unexpected macro [$inst getName] ([$master getName])" }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "synthesis: %.0f um2 of standard cells, %.0f um2 of macros" $cell_area $macro_area]
if {[llength $window_rams] != 16 || [llength $vector_rams] != 6} {
    error "expected 16 window and 6 vector RAMs, found [llength $window_rams] and [llength $vector_rams]"
}

# core and die
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit(site)]
    if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set core_area [expr {($outline(cell_area) + $macro_area) / $outline(utilization)}]
set core_height [expr {$row_height * round(sqrt($core_area / $outline(aspect)) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set margin $outline(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "core %.3f x %.3f um (%.0f um2, aspect %.3f), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {$core_width / $core_height}] $die_width $die_height]

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit(tracks_script)

# macro ring
# columns hold bank k+4 of cluster k and rows hold bank k, so frame A and B of
# one bank sit side by side and the frame select next to them changes only
# between search phases. The column macros turn their read-data band towards
# the inner corner of their cluster's L. The row macros stand upright in pairs,
# A facing B across one wide channel, because the router finds no access to the
# corner pin (rd_out[0]) of a fakeram7_64x256 in any rotated orientation.
set window_width [um [[[lindex $window_rams 0] getMaster] getWidth]]
set window_height [um [[[lindex $window_rams 0] getMaster] getHeight]]
set vector_width [um [[[lindex $vector_rams 0] getMaster] getWidth]]
set vector_height [um [[[lindex $vector_rams 0] getMaster] getHeight]]
set left $margin
set bottom $margin
set right [expr {$margin + $core_width}]
set top [expr {$margin + $core_height}]

# stacked macros keep a gap of one M4 pitch, so that each can move onto its
# own track grid without touching its neighbour.
set gap 0.048
set column_top [expr {$bottom + ($core_height + 4 * $window_height + 3 * $gap) / 2}]
set row_start [expr {$left + $window_width + $outline(channel)}]
set pair_width [expr {2 * $window_width + $outline(pair_channel)}]
set east_column [expr {$right - $window_width}]

set placements {}
foreach inst $window_rams {
    set name [$inst getName]
    if {![regexp {^u_cluster_([0-3])[./](?:[^./]+[./])*u_bank_([ab])([0-7])[./]u_ram$} $name -> cluster frame bank]} {
        error "window RAM $name does not follow u_cluster_<k>/u_bank_<f><b>/u_ram"
    }
    if {$bank != $cluster && $bank != $cluster + 4} {
        error "window RAM $name holds bank $bank, which cluster $cluster does not own"
    }
    set second [expr {$frame eq "b"}]
    if {$bank >= 4} {
        set slot [expr {2 * ($cluster / 2) + $second}]
        set y [expr {$column_top - ($slot + 1) * $window_height - $slot * $gap}]
        if {$cluster % 2 == 0} {
            set x $left
            set orient [expr {$second ? "R180" : "MY"}]
        } else {
            set x $east_column
            set orient [expr {$second ? "MX" : "R0"}]
        }
    } else {
        set pair [expr {$cluster % 2}]
        set x [expr {$row_start + $pair * ($pair_width + $gap) + $second * ($window_width + $outline(pair_channel))}]
        if {$cluster < 2} {
            set y [expr {$top - $window_height}]
            set orient [expr {$second ? "R0" : "MY"}]
        } else {
            set y $bottom
            set orient [expr {$second ? "MX" : "R180"}]
        }
    }
    lappend placements $inst $x $y $orient
}

# vector RAMs, one direction in each pocket. prev0 and prev1 trade roles every
# block row, so they face each other across one channel. The above RAM faces the
# east column's channel.
set pocket [expr {$row_start + 2 * $pair_width + $gap + $outline(halo)}]
foreach inst $vector_rams {
    set name [$inst getName]
    if {![regexp {^u_vector_store[./](?:[^./]+[./])*u_vec_(fwd|bwd)_(above|prev0|prev1)[./]u_ram$} $name -> direction role]} {
        error "vector RAM $name does not follow u_vector_store/u_vec_<d>_<role>/u_ram"
    }
    set north [expr {$direction eq "fwd"}]
    set y [expr {$north ? $top - $vector_height : $bottom}]
    switch $role {
        prev0 {
            set x $pocket
            set orient [expr {$north ? "MY" : "R180"}]
        }
        prev1 {
            set x [expr {$pocket + $vector_width + $outline(channel)}]
            set orient [expr {$north ? "R0" : "MX"}]
        }
        above {
            set x [expr {$pocket + 2 * $vector_width + $outline(channel) + $gap}]
            set orient [expr {$north ? "MY" : "R180"}]
        }
    }
    lappend placements $inst $x $y $orient
}
set east_channel [expr {$east_column - ($pocket + 3 * $vector_width + $outline(channel) + $gap)}]
if {$east_channel < $outline(channel)} {
    error [format "the core is %.1f um too narrow for the macro ring" [expr {$outline(channel) - $east_channel}]]
}
if {$core_height < 4 * $window_height + 3 * $gap + 2 * $outline(halo)} {
    error "the core is too low for a column of four window RAMs"
}

proc pin_side {inst} {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    if {[$pin xMin] == [$box xMin]} { return west }
    if {[$pin xMax] == [$box xMax]} { return east }
    if {[$pin yMin] == [$box yMin]} { return south }
    if {[$pin yMax] == [$box yMax]} { return north }
    error "[$inst getName] has its clock pin inside its outline"
}

# pins on an east or west edge are reached along M4 and are put on its tracks,
# pins on a north or south edge from M5 above and on its tracks. Macros move
# down, or up where that would leave the core.
set tech [[ord::get_db] getTech]
foreach {inst x y orient} $placements {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set pin [[$inst findITerm clk] getBBox]
    if {[pin_side $inst] in {west east}} {
        lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] origin count step
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set down [expr {($centre - $origin) % $step}]
        set move [expr {[dbu $y] - $down < [[$block getCoreArea] yMin] ? $step - $down : -$down}]
        $inst setLocation [dbu $x] [expr {[dbu $y] + $move}]
    } else {
        lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] origin count step
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set move [expr {($origin - $centre) % $step}]
        $inst setLocation [expr {[dbu $x] + $move}] [dbu $y]
    }
    $inst setPlacementStatus FIRM
}

# keep-outs
# every pin edge keeps a channel of soft blockage, free of logic at global
# placement and open to the hold buffers that its inputs will need.
set channel [dbu $outline(channel)]
set core [$block getCoreArea]
foreach inst [concat $window_rams $vector_rams] {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    switch [pin_side $inst] {
        west { set area [list [expr {$x1 - $channel}] $y1 $x1 $y2] }
        east { set area [list $x2 $y1 [expr {$x2 + $channel}] $y2] }
        south { set area [list $x1 [expr {$y1 - $channel}] $x2 $y1] }
        north { set area [list $x1 $y2 $x2 [expr {$y2 + $channel}]] }
    }
    lassign $area x1 y1 x2 y2
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
}

# pins
# west and east pins run on M6 over the macro columns, which block M1 to M4.
# North and south pins use M7, because M5 over the rows carries the macros'
# own supply straps.
proc bus {name msb} {
    set names {}
    for {set bit 0} {$bit <= $msb} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
proc side_range {side from to} {
    return [format "%s:%.2f-%.2f" $side $from $to]
}

set west_centre [expr {$die_height / 2}]
set north_centre [expr {$die_width / 2}]

set_io_pin_constraint -group -order -region [side_range left [expr {$west_centre + 8}] [expr {$west_centre + 60}]] \
    -pin_names [concat luma_a_valid luma_a_ready [bus luma_a_data 127]]
set_io_pin_constraint -group -order -region [side_range left [expr {$west_centre - 72}] [expr {$west_centre - 22}]] \
    -pin_names [concat luma_b_valid luma_b_ready [bus luma_b_data 127]]
set_io_pin_constraint -group -order -region [side_range left [expr {$west_centre - 20}] [expr {$west_centre - 4}]] \
    -pin_names [concat tvec_valid tvec_ready [bus tvec_data 63]]
set_io_pin_constraint -group -order -region [side_range right [expr {$west_centre - 25}] [expr {$west_centre + 25}]] \
    -pin_names [concat mv_valid mv_ready [bus mv_data 63]]
set_io_pin_constraint -group -order -region [side_range top [expr {$north_centre - 40}] [expr {$north_centre + 40}]] \
    -pin_names [concat cfg_req cfg_write [bus cfg_addr 15] [bus cfg_wdata 31] cfg_ack [bus cfg_rdata 31]]
set_io_pin_constraint -region [side_range bottom $row_start [expr {$right - $window_width}]] \
    -pin_names [concat scan_en [bus scan_in 15] [bus scan_out 15]]

place_pin -pin_name core_clk -layer M6 -location [list 0 $west_centre] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M6 -location [list 0 [expr {$west_centre + 2}]] -force_to_die_boundary
place_pin -pin_name cfg_clk -layer M7 -location [list [expr {$north_centre + 42}] $die_height] -force_to_die_boundary
place_pin -pin_name cfg_rst_n -layer M7 -location [list [expr {$north_centre + 44}] $die_height] -force_to_die_boundary
place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks

# taps, with rows cut around the macros
tapcell -distance 25 \
    -tapcell_master $kit(tap_cell) \
    -endcap_master $kit(tap_cell) \
    -halo_width_x $outline(halo) \
    -halo_width_y $outline(halo)

# outline record for the floorplan check
odb::dbDoubleProperty_create $block synthesis_cell_area_um2 $cell_area

write_db $build/floorplan.odb
