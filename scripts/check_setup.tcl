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
