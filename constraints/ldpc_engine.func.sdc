# CLOCKS
create_clock -name dclk -period 625 [get_ports dclk]
create_clock -name fclk -period 2500 [get_ports fclk]
set_clock_uncertainty -setup 20 [get_clocks dclk]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks {dclk fclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: every flop takes its D input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so their delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram_256x128}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set dclk_ports [at_mean_arrival dclk]
set fclk_ports [at_mean_arrival fclk]

# DCLK: LLR INPUT AND DECODED DATA
set north_inputs [get_ports {llr_valid llr_tag[*] llr_col[*] llr_data[*] dec_ready}]
set north_outputs [get_ports {llr_ready dec_valid dec_tag[*] dec_last dec_data[*]}]
set_input_delay {*}$dclk_ports -max 250 $north_inputs
set_input_delay {*}$dclk_ports -min 0 $north_inputs
set_output_delay {*}$dclk_ports -max 250 $north_outputs
set_output_delay {*}$dclk_ports -min 0 $north_outputs

# DCLK: REPLAY, COMMAND AND STATUS
set control_inputs [get_ports {rpl_ready cmd_valid cmd_tag[*] cmd_max_iter[*] cmd_fixed_iter cmd_no_trials sts_ready}]
set control_outputs [get_ports {rpl_valid cmd_ready sts_valid sts_tag[*] sts_result[*] sts_trial[*] sts_iterations[*]}]
set_input_delay {*}$dclk_ports -max 360 $control_inputs
set_input_delay {*}$dclk_ports -min 0 $control_inputs
set_output_delay {*}$dclk_ports -max 360 $control_outputs
set_output_delay {*}$dclk_ports -min 0 $control_outputs

# SCAN PORTS
# Functional mode: the scan inputs are tied low outside the block and reach only the flops' SI pins.
set_case_analysis 0 [get_ports {scan_in[*]}]

# FCLK: AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fclk_ports -max 1000 $ahb_inputs
set_input_delay {*}$fclk_ports -min 0 $ahb_inputs
set_output_delay {*}$fclk_ports -max 1100 $ahb_outputs
set_output_delay {*}$fclk_ports -min 0 $ahb_outputs

# RESETS
# The resets are referred to their own clocks with no delay, so that paths start at the pins.
set_input_delay 0 -clock dclk [get_ports drst_n]
set_input_delay 0 -clock fclk [get_ports frst_n]
# drst_n and frst_n are asynchronous and enter only through the two-flop reset synchronizers, so their wires are
# bounded to one dclk period.
set_max_delay 625 -ignore_clock_latency -from [get_ports {drst_n frst_n}]
# A release is not timed against either clock, so hold is left to the synchronizers.
set_false_path -hold -from [get_ports {drst_n frst_n}]

# CROSSINGS BETWEEN DCLK AND FCLK
# Configuration words cross under a toggle handshake and the fclk reset through a two-flop synchronizer, so each
# must settle within one dclk period, ahead of the synchronized toggle.
set_max_delay 625 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks dclk]
# The clocks are asynchronous and have no hold relation.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks dclk]
# Counters, status and the candidate list cross as held snapshots under a toggle handshake, and the dclk reset
# through a two-flop synchronizer, with the same one-period bound.
set_max_delay 625 -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks fclk]
# The clocks are asynchronous and have no hold relation.
set_false_path -hold -from [get_clocks dclk] -to [get_clocks fclk]
