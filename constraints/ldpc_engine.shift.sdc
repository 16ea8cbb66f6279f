# CLOCKS
# The tester drives dclk and fclk from one 200 MHz clock, so the two are timed together.
create_clock -name dclk -period 5000 [get_ports dclk]
create_clock -name fclk -period 5000 [get_ports fclk]
set_clock_uncertainty -setup 20 [get_clocks dclk]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks {dclk fclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every flop takes its scan input and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the resets come straight from their pins, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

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

# DCLK PORTS
set dclk_inputs [get_ports {drst_n scan_in[*] llr_valid llr_tag[*] llr_col[*] llr_data[*] dec_ready rpl_ready cmd_valid cmd_tag[*] cmd_max_iter[*] cmd_fixed_iter cmd_no_trials sts_ready}]
set dclk_outputs [get_ports {scan_out[*] llr_ready dec_valid dec_tag[*] dec_last dec_data[*] rpl_valid cmd_ready sts_valid sts_tag[*] sts_result[*] sts_trial[*] sts_iterations[*]}]
set_input_delay {*}$dclk_ports -max 1500 $dclk_inputs
set_input_delay {*}$dclk_ports -min 0 $dclk_inputs
set_output_delay {*}$dclk_ports -max 1500 $dclk_outputs
set_output_delay {*}$dclk_ports -min 0 $dclk_outputs

# FCLK PORTS
set fclk_inputs [get_ports {frst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fclk_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fclk_ports -max 1500 $fclk_inputs
set_input_delay {*}$fclk_ports -min 0 $fclk_inputs
set_output_delay {*}$fclk_ports -max 1500 $fclk_outputs
set_output_delay {*}$fclk_ports -min 0 $fclk_outputs
