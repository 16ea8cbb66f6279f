source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage cts
set ::clock_tree_built 1
read_constraints {func shift}

# GLOBAL ROUTE
# A quarter of every layer is kept back for the detailed router's vias and pin access.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file mkdir $build/route
global_route -congestion_report_file $build/route/congestion.rpt -allow_congestion

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_scan_enable 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_summary

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold repaired on global routes misses by a few ps once the wires are extracted, so hold and setup are repaired
# again on extracted parasitics, rerouting what changes.
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set violations [detailed_route_num_drvs]
set faults [check_wiring]

# REPORTS
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_summary
puts "ROUTE $violations router violations, $faults wiring faults"

save_stage route
if {$violations || $faults} { error "routing left $violations violations and $faults wiring faults" }
