lassign $argv good bad
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh free_scan_en.tcl GOOD BAD"
    exit 2
}

set channel [open $good]
set text [read $channel]
close $channel

# the hold on scan_en made conditional, as the file once had it
set line {set_case_analysis 0 [get_ports scan_en]}
if {[regsub -all -line "^[string map {[ \\[ ] \\]} $line]\$" $text \
        "if {\[info exists ::env(SIGNOFF_MODE)\]} {\n    $line\n}" text] != 1} {
    puts stderr "free_scan_en: $good does not hold scan_en at 0 on one line of its own"
    exit 2
}

set channel [open $bad w]
puts -nonewline $channel $text
close $channel
