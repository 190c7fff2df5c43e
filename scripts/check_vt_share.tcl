source [file dirname [info script]]/check_setup.tcl

# the specification's cap
set cap [setting SLVT_CAP 0.28]
set database [check_database "vt share" database]
read_db $database

set count [kit_vt_count]
set total [tcl::mathop::+ {*}[dict values $count]]
if {$total == 0} {
    puts "vt share: FAIL, no standard cells in $database"
    exit 1
}
set share [expr {double([dict get $count SLVT]) / $total}]
set figures [format "SLVT %d of %d cells, %.2f%% (LVT %d, RVT %d, other %d), cap %.0f%%, %s" \
    [dict get $count SLVT] $total [expr {100 * $share}] [dict get $count LVT] [dict get $count RVT] \
    [dict get $count other] [expr {100 * $cap}] [file tail $database]]

# the kit's own cap must be no looser than the specification's
if {$kit(slvt_cap) > $cap} {
    puts "vt share: FAIL, the kit caps SLVT at [expr {100 * $kit(slvt_cap)}]%, above $cap; $figures"
    exit 1
}
if {[dict get $count other]} {
    puts "vt share: FAIL, [dict get $count other] cells of no known flavour; $figures"
    exit 1
}
if {[catch {kit_check_vt} message] || $share > $cap} {
    puts "vt share: FAIL, $figures"
    exit 1
}
puts "vt share: PASS, $figures"
exit 0
