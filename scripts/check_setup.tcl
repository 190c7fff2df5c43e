source [file dirname [info script]]/../tech/kit.tcl
set_thread_count 2

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}
set build [setting FLOW_BUILD $project/build/flow]

# the database that PHYSICAL_DB names, else the final one; a missing one
# ends the check with its failed verdict
proc check_database {prefix what} {
    set database [file normalize [setting PHYSICAL_DB $::build/final.odb]]
    if {![file exists $database]} {
        puts "$prefix: FAIL, no $what at $database"
        exit 1
    }
    return $database
}

proc require {path} {
    if {![file exists $path]} {
        error "no $path"
    }
    return $path
}

# sign-off's view at one corner: the final database and its extraction
proc read_final_view {corner} {
    global build kit project
    read_db [require $build/final.odb]
    foreach lib [concat $kit(lib,$corner) $kit(macro_lib)] {
        read_liberty $lib
    }
    read_spef [require $build/final.spef]
    set ::clock_tree_built 1
    read_sdc $project/constraints/galley_me_func.sdc
    set_propagated_clock [all_clocks]

    # the SDC's port loads come after the first read, so the parasitics are
    # read again to time them
    read_spef $build/final.spef
}

# global route's view: the route stage's session on both corners, or on the
# one named, with global-route parasitics from the guides that the database
# keeps, scan_en free and the stage's exception on the scan inputs
proc read_global_view {{corner ""}} {
    global build kit project
    read_db [require $build/route_global.odb]
    if {$corner eq ""} {
        kit_read_libraries
    } else {
        foreach lib [concat $kit(lib,$corner) $kit(macro_lib)] {
            read_liberty $lib
        }
    }
    set ::clock_tree_built 1
    read_sdc $project/constraints/galley_me_func.sdc
    unset_case_analysis [get_ports scan_en]
    kit_restrict
    set_propagated_clock [all_clocks]
    set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
    estimate_parasitics -global_routing
}
