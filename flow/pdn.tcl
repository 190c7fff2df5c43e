source [file dirname [info script]]/../tech/kit.tcl
set build $::env(FLOW_BUILD)

read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard-cell grid and upper mesh
# M7 straps only carry the supply from M6 to M8, so they are sparse to leave
# M7 to signals. M8 and M9 carry no signals and are as dense as their rules
# allow for a low static drop: at 1.6 um the static drop on VSS read 3.007%
# at the south-west RAMs (run S01), and at the deck's maximum width of 2.0 um
# on the same centres 2.59% in an estimate.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing of the deck, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# every RAM stands upright with horizontal M4 supply pins, crossed by its own
# M5 straps.
define_pdn_grid -name ram -macro -default -orient {R0 R180 MX MY} -halo {2 2 2 2}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
