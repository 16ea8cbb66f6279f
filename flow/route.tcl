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
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_summary

# The overflow that the detailed router starts from is the stage's congestion figure.
set edges 0
set tracks 0
set report [open $build/route/congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {congestion:([0-9]+)} $line -> over]} {
    incr edges
    incr tracks $over
  }
}
close $report
puts "ROUTE global route for the detailed router: $edges gcell edges above the adjusted capacity by $tracks tracks"

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold repaired on global routes misses by a few ps once the wires are extracted, so hold and setup are repaired
# again on extracted parasitics, rerouting what changes. The constraints are read again on the extracted wires,
# so that the port budgets count from the register nearest the mean clock arrival of the routed tree.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints {func shift}
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# HOLD CELLS THAT THE ROUTED WIRES DO NOT NEED
# Cells placed against estimated wires can be more than the routed wires need. Those whose ends keep the margin
# without them are taken out, their nets are routed again, and any end that then misses is repaired.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
global_route -start_incremental
set removed [remove_unneeded_hold_cells $hold_margin]
# This incremental route only gives the changed nets guides. The routes that it keeps in memory are those of the
# first global route, so its overflow is no measure of the routed design and no report is written.
global_route -end_incremental -allow_congestion
if {$removed} {
  detailed_route -output_drc $build/route/drc.rpt -verbose 1
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
puts "ROUTE $removed hold cells taken out on extracted wires"

# WIRING FAULTS
# A ring in a net's wires is no router violation, but check_wiring counts it as a fault. Each net that it names
# is routed again.
with_output_to_variable listing { set faults [check_wiring -verbose] }
if {$faults} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $listing \n] {
    foreach word $line {
      set net [$block findNet $word]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { dict set nets $word $net }
    }
  }
  puts "ROUTE $faults wiring faults on [dict size $nets] nets, routed again: [dict keys $nets]"
  global_route -start_incremental
  dict for {name net} $nets { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build/route/drc.rpt -verbose 1
}
set violations [detailed_route_num_drvs]
set faults [check_wiring]

# REPORTS
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_summary
puts "ROUTE $violations router violations, $faults wiring faults"

save_stage route
if {$violations || $faults} { error "routing left $violations violations and $faults wiring faults" }
