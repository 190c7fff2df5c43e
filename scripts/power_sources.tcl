source [file dirname [info script]]/../tech/kit.tcl

set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "$project/build/flow/pdn.odb"}]
set output [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : "$project/signoff/galley_me_power.toml"}]
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# bumps
# the SoC's upper grid reaches the block through bumps of 16 um on a 50 um
# grid for each rail, VSS offset from VDD by half a pitch in both axes.
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set first {VDD {25.0 25.0} VSS {50.0 50.0}}

# M9 straps of each rail
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($net) [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}] \
                    [expr {double([$box yMin]) / $micron}] [expr {double([$box yMax]) / $micron}]]
            }
        }
    }
    if {![llength $straps($net)]} {
        error "$net has no M9 straps in $database"
    }
}

# a feed point on every strap under each pad
set lines {}
set counts {}
foreach net {VDD VSS} {
    lassign [dict get $first $net] x0 y0
    set points {}
    set pads 0
    for {set x $x0} {$x < $die_width} {set x [expr {$x + $pitch}]} {
        for {set y $y0} {$y < $die_height} {set y [expr {$y + $pitch}]} {
            set under 0
            foreach strap $straps($net) {
                lassign $strap x1 x2 y1 y2
                set centre [expr {($x1 + $x2) / 2}]
                if {abs($centre - $x) <= $pad / 2 && $y >= $y1 && $y <= $y2} {
                    lappend points [format {["M9", %.3f, %.3f]} $centre $y]
                    incr under
                }
            }
            if {!$under} {
                error [format "the %s pad at %.1f, %.1f um covers no %s strap" $net $x $y $net]
            }
            incr pads
        }
    }
    lappend lines "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    lappend counts "$net [llength $points] points under $pads pads"
}

set file [open $output w]
puts $file "# feed points of the supply, one on every M9 strap under each bump pad."
puts $file "# Written by scripts/power_sources.tcl from the power grid; do not edit."
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
puts "power sources: [join $counts {, }], written to $output"
