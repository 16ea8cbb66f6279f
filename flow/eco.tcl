source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage final
set ::clock_tree_built 1

# Slew and capacitance misses, the scan-enable tree's among them.
proc limit_violations {} {
  unset_case_analysis [get_ports scan_en]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

# TIMING ON EXTRACTED WIRES
# The constraints pick the port budgets' reference register, the one nearest the mean clock arrival, when they
# are read. They are read once the wires are extracted, as sign-off reads them, since a pick on bare wires can
# miss the mean by several ps. The shift scenes come with the constraints, so the wires are extracted again.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints {func shift}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# PORT HOLD
# Sign-off read the north inputs' hold 2.6 ps and more below the flow (run speed-4: +4.4 ps at FF on llr_data[2],
# where the flow reads above +7), because the north registers sit 27 ps after the port budgets' reference register
# and the two timers pick that register on their own extractions. Their minimum input delay is taken 3 ps lower
# while the stage repairs, and set back for its reports. The control inputs keep theirs, since padding them took
# 9 ps from their setup paths into the sequencer.
set port_hold_extra 3                  ;# ps
set_mode func
set reference [at_mean_arrival dclk]
set dclk_inputs $::north_inputs
set_input_delay {*}$reference -min -$port_hold_extra $dclk_inputs

# MACRO HOLD
# Sign-off also read a FIFO macro's write data 2.2 ps below the flow (run speed-6: +4.8 ps at FF, the flow +7.0),
# and an APP macro's 3.4 ps below it with 2 ps more (run chain-4: +5.6 ps), so the macros' clock pins take 3 ps
# more hold uncertainty while the stage repairs.
set macro_hold_extra 3                 ;# ps
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {clk rclk wclk}} { lappend macro_clock_pins [get_pins "[$inst getName]/$pin"] }
  }
}
if {![llength $macro_clock_pins]} { error "no macro clock pins found" }
set_clock_uncertainty -hold [expr {8 + $macro_hold_extra}] $macro_clock_pins
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set limits_before [limit_violations]
puts [format "ECO found setup %.1f ps, hold %.1f ps with the north and macro inputs held tighter, %d slew and capacitance violations" \
  $setup_before $hold_before $limits_before]

# REPAIR
# Only a miss of a limit or of the hold margin is repaired, so that a clean layout reaches the outputs unchanged.
# The fillers give way to the new cells, and the repair reroutes and extracts what it touches, undoing a round
# that makes things worse.
set repaired [expr {$setup_before < 0 || $hold_before < $hold_margin || $limits_before > 0}]
if {$repaired} {
  remove_fillers
  repair_routed_timing -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
  set violations [detailed_route_num_drvs]
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  set faults [check_wiring]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  if {$violations || $faults} { error "the ECO left $violations router violations and $faults wiring faults" }
}

set ports_after [worst_slack -min]
set_input_delay {*}$reference -min 0 $dclk_inputs
unset_clock_uncertainty -hold $macro_clock_pins
puts [format "ECO hold %.1f ps with the north inputs and macro inputs held tighter, %.1f ps as the constraints give it" \
  $ports_after [worst_slack -min]]

# REPORTS
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_clock_slew
report_limits
report_summary
puts [format "ECO %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d to %d slew and capacitance violations" \
  [expr {$repaired ? "repaired" : "nothing to repair"}] $setup_before [worst_slack -max] $hold_before [worst_slack -min] \
  $limits_before [limit_violations]]

# OUTPUTS
save_stage eco
write_verilog -remove_cells [concat $tap_cell $filler_cells] $build/eco/$top.v
# The fakeram macros have an abstract view only, so their cells stay empty in the GDS.
write_gds -tech $platform/KLayout/asap7.lyt -allow_empty {fake.*} \
  -cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds] \
  $build/eco/$top.gds
