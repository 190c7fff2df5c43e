source [file dirname [info script]]/../tech/kit.tcl
set_thread_count 4

set run $::env(POWER_RUN)
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set saif $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)
set reports $::env(POWER_REPORTS)

# typical corner, as the sign-off power check
kit_read_lefs
foreach lib [concat $kit(lib,typical) $kit(macro_lib)] {
    read_liberty $lib
}
read_verilog $netlist
link_design galley_me
set ::clock_tree_built 1
read_sdc $project/constraints/galley_me_func.sdc
set_propagated_clock [all_clocks]
if {$spef ne "none"} {
    read_spef $spef
}

read_saif -scope $scope $saif
report_activity_annotation > $reports/$run.annotation.rpt
report_activity_annotation -report_unannotated > $reports/$run.unannotated.rpt
report_power -digits 6 > $reports/$run.power.rpt

# annotated pins, by origin of the activity
set channel [open $reports/$run.annotation.rpt]
set text [read $channel]
close $channel
set counts [dict create]
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\d+)\s*$} $line -> origin pins]} {
        dict set counts $origin $pins
    }
}
if {![dict exists $counts saif] || ![dict exists $counts unannotated]} {
    error "no saif or unannotated count in $reports/$run.annotation.rpt"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "power: %s annotated %d of %d pins" $run [dict get $counts saif] $total]

# power by group, in watts
set channel [open $reports/$run.power.rpt]
set text [read $channel]
close $channel
set found {}
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[0-9.]+%\s*$} $line -> group internal switching leakage power]} {
        dict set found $group [list $internal $switching $leakage $power]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $found $group]} {
        error "no $group line in $reports/$run.power.rpt"
    }
    lassign [dict get $found $group] internal switching leakage power
    puts [format "power: %s %s internal %.6e switching %.6e leakage %.6e total %.6e" \
        $run [string tolower $group] $internal $switching $leakage $power]
}
