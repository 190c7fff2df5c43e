set project [file normalize [file dirname [info script]]/..]
set kit_view $project/build/kit/kit.tcl
if {![file exists $kit_view]} {
    error "no kit view at $kit_view: run 'make kit' first"
}
source $kit_view

set_thread_count 8

proc kit_read_lefs {} {
    global kit
    read_lef $kit(tech_lef)
    foreach lef [concat $kit(cell_lef) $kit(macro_lef)] {
        read_lef $lef
    }
}

proc kit_read_libraries {} {
    global kit
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat $kit(lib,$corner) $kit(macro_lib)] {
            read_liberty -corner $corner $lib
        }
    }
}

proc kit_restrict {} {
    global kit
    set_dont_use $kit(dont_use)
    set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]
    source $kit(rc_script)
    # the platform's table came from other designs: against this design's
    # extraction of run F02 it reads M2 55% high in resistance. The signal
    # layers and the clock wires take this design's figures; M1 and the vias
    # keep the platform's.
    global project
    source $project/tech/rc_table.tcl
    # fanout limit of the flow's repairs (not a sign-off limit): in run F03
    # the placement's buffers drove 60 to 148 loads each, which the router
    # joined in long M2/M3 chains; extraction read up to 459 ps of slew at
    # their far pins where global route's estimate read 263 ps (D03).
    set_max_fanout 32 [current_design]
}

# share of standard cells in each Vt flavour, taps and fill left out
proc kit_vt_count {} {
    set count [dict create LVT 0 RVT 0 SLVT 0 other 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}
                || [string match DECAP* [$master getName]]} {
            continue
        }
        switch -regexp -- [$master getName] {
            {_ASAP7_75t_L$} { dict incr count LVT }
            {_ASAP7_75t_R$} { dict incr count RVT }
            {_ASAP7_75t_SL$} { dict incr count SLVT }
            default { dict incr count other }
        }
    }
    return $count
}

proc kit_check_vt {} {
    global kit
    set count [kit_vt_count]
    set total [tcl::mathop::+ {*}[dict values $count]]
    set share [expr {$total ? double([dict get $count SLVT]) / $total : 0.0}]
    puts [format "Vt: LVT %d RVT %d SLVT %d other %d, SLVT %.1f%% of %d cells (cap %.0f%%)" \
        [dict get $count LVT] [dict get $count RVT] [dict get $count SLVT] [dict get $count other] \
        [expr {100 * $share}] $total [expr {100 * $kit(slvt_cap)}]]
    if {$share > $kit(slvt_cap)} {
        error "SLVT share [format %.1f [expr {100 * $share}]]% is above the cap"
    }
}
