source [file dirname [info script]]/check_setup.tcl
set stage $::env(ENDPOINT_STAGE)
set output [file normalize $::env(ENDPOINT_OUTPUT)]
file mkdir [file dirname $output]

# global route: the route stage's own session, both corners
if {$stage eq "global"} {
    read_global_view
    set scene [list -scenes slow]
} elseif {$stage eq "final"} {
    # sign-off's view: the slow corner alone, extracted parasitics, scan_en
    # held low by the SDC
    read_final_view slow
    set scene {}
} else {
    error "ENDPOINT_STAGE is global or final, not $stage"
}

# worst setup slack of every endpoint
# an endpoint can head paths in more than one group, so the worst is kept
set paths [sta::find_timing_paths -path_delay max {*}$scene -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
    }
}
set channel [open $output.tmp w]
dict for {pin slack} $worst {
    puts $channel [format "%.3f\t%s" $slack $pin]
}
close $channel
file rename -force $output.tmp $output
puts [format "endpoints: %s WNS %.1f ps over %d endpoints" $stage \
    [tcl::mathfunc::min {*}[dict values $worst]] [dict size $worst]]
