source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage route
set ::clock_tree_built 1
read_constraints {func shift}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
set faults [check_wiring]
if {$faults} { error "$faults wiring faults after routing" }

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout}
report_clock_slew
report_limits
report_summary

save_stage final
