source [file dirname [info script]]/../tech/kit.tcl
set_thread_count 8
set build $::env(FLOW_BUILD)

# parasitics of the routed database for the ECO. Extraction runs in a session
# of its own because it drops the router's patches from the database that it
# reads.
read_db $build/route.odb
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/eco_route.spef
puts "eco extract: [file size $build/eco_route.spef] bytes of SPEF"
