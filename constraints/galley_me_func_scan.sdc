# cfg_clk scan chain
# chain 15 holds the cfg_clk flops, while the functional file times every
# scan port on core_clk. scan_en is held low in func, so scan_in[15] reaches
# only the scan input of a cfg_clk flop that carries no function there. The
# path is timed in the shift mode, on cfg_clk. Sign-off alone reads this
# file, after the functional one, because the flow's sessions leave scan_en
# free and already leave the scan ports' setup to the shift mode. Before the
# chains are stitched the port drives nothing, and the exception is left out.
set chain_input [get_ports {scan_in[15]}]
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[15]}]]] > 0} {
    set_false_path -from $chain_input -to [get_clocks cfg_clk]
}
