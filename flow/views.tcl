source [file dirname [info script]]/../tech/kit.tcl
set_thread_count 3
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
if {![info exists kit(lib,$corner)]} {
    error "views: the kit has no corner $corner"
}
file mkdir $views/model

# constraints for the model
# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps), so the model is written from a copy of the functional SDC
# without set_driving_cell.
set channel [open $project/constraints/galley_me_func.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set removed [expr {[llength $lines] - [llength $kept]}]
if {$removed != 1} {
    error "views: galley_me_func.sdc has $removed set_driving_cell lines, expected 1"
}
set sdc $views/model/galley_me_func_$corner.sdc
set channel [open $sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

# one corner in the session
# with both loaded, the fast model takes the slow clock-to-output
read_db $build/final.odb
foreach lib [concat $kit(lib,$corner) $kit(macro_lib)] {
    read_liberty $lib
}
read_spef $build/final.spef

# functional mode as sign-off reads it, scan_en held at 0
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# the SDC's port loads are timed wrongly until the SPEF is read again
read_spef $build/final.spef

# timing model
set library $views/galley_me_$corner.lib
write_timing_model -library_name galley_me_$corner -cell_name galley_me $library.tmp
set channel [open $library.tmp]
set text [read $channel]
close $channel
set channel [open $library w]
puts $channel "/* Timing model of galley_me, written by flow/views.tcl with write_timing_model from"
puts $channel "   final.odb and final.spef at the $corner corner in the functional mode. It carries no OCV"
puts $channel "   derate, clock uncertainty, port delay, port load or input driving cell. It is an estimate,"
puts $channel "   because the RAMs have a typical view only. */"
puts -nonewline $channel $text
close $channel
file delete $library.tmp
puts "views: $library"

if {$corner ne "slow"} {
    exit 0
}

# netlists
# the physical-only cells are the fill and the taps, found by their type
set block [ord::get_db_block]
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_only [$master getName]
    }
}
set physical_only [lsort -unique $physical_only]
write_verilog -remove_cells $physical_only $views/galley_me.v
write_verilog -include_pwr_gnd $views/galley_me_lvs.v
puts "views: netlists without and with [join $physical_only {, }]"

# abstract
# the abstract obstructs every layer. M9 holds only the VDD and VSS pins, so
# its obstruction is dropped to leave the straps open to the top's grid.
set abstract $views/galley_me.lef
write_abstract_lef -bloat_occupied_layers $abstract.tmp
set channel [open $abstract.tmp]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obstruction 0
set skip 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer eq "M9"}]
    }
    if {!$skip || !$in_obstruction} {
        lappend kept $line
    }
}
set channel [open $abstract w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $abstract.tmp
puts "views: $abstract"

# cell lists of the technology set-up
file mkdir $views/kit
foreach {name items} [list \
        dont_use $kit(dont_use) \
        synthesis_dont_use $kit(synthesis_dont_use) \
        clock_buffers $kit(clock_buffers) \
        clock_root $kit(clock_root) \
        clock_gates $kit(clock_gates) \
        hold_cells $kit(hold_cells) \
        vt_lvt $kit(vt,LVT) \
        vt_rvt $kit(vt,RVT) \
        vt_slvt $kit(vt,SLVT)] {
    set channel [open $views/kit/$name.txt w]
    puts $channel [join $items \n]
    close $channel
}
puts "views: cell lists in $views/kit"
