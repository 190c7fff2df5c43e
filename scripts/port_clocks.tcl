source [file dirname [info script]]/check_setup.tcl
set corner $::env(CLOCK_CORNER)
set output [file normalize $::env(CLOCK_OUTPUT)]
file mkdir [file dirname $output]

foreach path [list $build/final.odb $build/final.spef] {
    if {![file exists $path]} {
        error "no $path"
    }
}
if {![info exists kit(lib,$corner)]} {
    error "the kit has no corner $corner"
}

# one corner in the session, so that latencies of the other can't mix in
read_db $build/final.odb
foreach lib [concat $kit(lib,$corner) $kit(macro_lib)] {
    read_liberty $lib
}
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $project/constraints/galley_me_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# interfaces: clock, inputs, outputs
set interfaces {
    luma_a core_clk {luma_a_valid luma_a_data[*]} {luma_a_ready}
    luma_b core_clk {luma_b_valid luma_b_data[*]} {luma_b_ready}
    tvec core_clk {tvec_valid tvec_data[*]} {tvec_ready}
    mv core_clk {mv_ready} {mv_valid mv_data[*]}
    cfg cfg_clk {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}
}

proc register_clock {inst} {
    return [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"]
}

proc row {channel clock group role pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $channel [join [list $clock $group $role [get_full_name $pin] $early $late] "\t"]
}

set channel [open $output.tmp w]
foreach {group clock inputs outputs} $interfaces {
    # registers that capture from the inputs
    set seen {}
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
        foreach clock_pin [register_clock [$pin instance]] {
            set name [get_full_name $clock_pin]
            if {![dict exists $seen $name]} {
                dict set seen $name 1
                row $channel $clock $group capture $clock_pin
            }
        }
    }

    # registers that launch to the outputs
    set seen {}
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            set name [get_full_name $pin]
            if {![dict exists $seen $name]} {
                dict set seen $name 1
                row $channel $clock $group launch $pin
            }
        }
    }
}

# every register of each clock
foreach clock {core_clk cfg_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        row $channel $clock all register $pin
    }
}
close $channel
file rename -force $output.tmp $output
puts "port clocks: $corner written to $output"
