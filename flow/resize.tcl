source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage scan_stitch

# PORT BUFFERS
# buffer_ports passes over the inputs held by case analysis, so scan_en and test_mode get theirs by hand.
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}

# REPAIR
# The case-held scan enable reaches every flop, so its net is buffered too.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
check_setup -verbose
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout}
report_design_area
report_summary

save_stage resize
