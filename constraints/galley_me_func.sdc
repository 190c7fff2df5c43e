# times in ps, capacitances in fF

# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 37 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the RAMs have a typical view only, so their delays and checks carry 10%.
set rams [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $rams
set_timing_derate -late 1.10 -cell_delay $rams
set_timing_derate -early 1.10 -cell_check $rams
set_timing_derate -late 1.10 -cell_check $rams

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# input hold in the flow
# the tree and global-route stages set input_hold_margin. With both corners
# loaded there, the input delays refer to a register between the corners'
# mean arrivals, and global route read the data inputs' hold up to 17 ps
# above sign-off (record D04). Those stages therefore repair the inputs
# against an earlier arrival, and sign-off reads the minimum delay of 0.
set input_min 0
if {[info exists ::input_hold_margin]} {
    set input_min [expr {-$::input_hold_margin}]
}

# luma inputs, core_clk
set luma_in [get_ports {luma_a_valid luma_a_data[*] luma_b_valid luma_b_data[*]}]
set luma_out [get_ports {luma_a_ready luma_b_ready}]
set_input_delay {*}$core -max 500 $luma_in
set_input_delay {*}$core -min $input_min $luma_in
set_output_delay {*}$core -max 500 $luma_out
set_output_delay {*}$core -min 0 $luma_out

# temporal vectors, core_clk
set tvec_in [get_ports {tvec_valid tvec_data[*]}]
set tvec_out [get_ports tvec_ready]
set_input_delay {*}$core -max 560 $tvec_in
set_input_delay {*}$core -min $input_min $tvec_in
set_output_delay {*}$core -max 560 $tvec_out
set_output_delay {*}$core -min 0 $tvec_out

# vectors and costs, core_clk
set mv_in [get_ports mv_ready]
set mv_out [get_ports {mv_valid mv_data[*]}]
set_input_delay {*}$core -max 625 $mv_in
set_input_delay {*}$core -min $input_min $mv_in
set_output_delay {*}$core -max 625 $mv_out
set_output_delay {*}$core -min 0 $mv_out

# scan, core_clk
# chain 15 holds the cfg_clk flops, so its two ports go with cfg_clk below,
# as in the shift mode.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set scan_in [get_ports [concat scan_en $core_scan_in]]
set scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 625 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 625 $scan_out
set_output_delay {*}$core -min 0 $scan_out

# scan_en is low throughout func
set_case_analysis 0 [get_ports scan_en]

# register port and the cfg_clk scan chain, cfg_clk
set cfg_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set_input_delay {*}$cfg -max 4500 $cfg_in
set_input_delay {*}$cfg -min $input_min $cfg_in
set_output_delay {*}$cfg -max 4500 $cfg_out
set_output_delay {*}$cfg -min 0 $cfg_out

# resets
# each reset is asynchronous. A zero arrival on its own clock gives the bound
# below a start point.
set_input_delay 0 {*}$core [get_ports core_rst_n]
set_input_delay 0 {*}$cfg [get_ports cfg_rst_n]
set resets [get_ports {core_rst_n cfg_rst_n}]
# each reset is asynchronous and goes only to the first stage of its own
# two-stage synchroniser, so its wire is bounded to one core_clk period.
set_max_delay 1250 -ignore_clock_latency -from $resets
# the synchroniser settles a release that lands on a clock edge, so the reset
# inputs have no hold check.
set_false_path -hold -from $resets

# crossings between core_clk and cfg_clk
# the request and acknowledge pass through two-stage synchronisers and address,
# data and read data are held until the handshake completes, so each crossing
# is bounded to one core_clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# held data is sampled only after the synchronised request, so it has no hold
# check against the other clock.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# acknowledge and read data cross back under the same handshake.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# read data is held until the synchronised acknowledge is sampled, so it has
# no hold check against the other clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
