source [file dirname [info script]]/../../tech/kit.tcl
set_thread_count 2

# swap LVT and RVT cells to their SLVT twins until SLVT is 30% of the cells
set database [file normalize $::env(PHYSICAL_DB)]
set output [file normalize $::env(SWAPPED_DB)]
read_db $database
set db [ord::get_db]

set count [kit_vt_count]
set total [tcl::mathop::+ {*}[dict values $count]]
set wanted [expr {int(ceil(0.30 * $total)) - [dict get $count SLVT]}]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {$swapped >= $wanted} {
        break
    }
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]
            || [$master getType] ne "CORE" || [string match DECAP* $base] || [string match FILL* $base]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        continue
    }
    $inst swapMaster $twin
    incr swapped
}
puts "swapped $swapped cells to SLVT"
kit_vt_count
file mkdir [file dirname $output]
write_db $output
