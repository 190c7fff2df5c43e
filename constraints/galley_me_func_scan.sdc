# cfg_clk scan chain
# chain 15 holds the cfg_clk flops, while the functional file times every
# scan port on core_clk. scan_en is held low in func, so scan_in[15] reaches
# only the scan input of a cfg_clk flop that carries no function there. The
# path is timed in the shift mode, on cfg_clk. Sign-off alone reads this
# file, after the functional one, because the flow's sessions leave scan_en
# free and already leave the scan ports' setup to the shift mode.
set_false_path -from [get_ports {scan_in[15]}] -to [get_clocks cfg_clk]
