source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage spares

# PORT BUFFERS
# buffer_ports passes over inputs held by case analysis and outputs that are constant in functional mode (the
# gated scan outputs), so every port whose net does not meet one buffer gets its own here. Repair took the
# buffer off a reset pin in an earlier run, so all port buffers are kept from here on.
buffer_ports
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {dclk fclk}} continue
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {![llength $cells]} continue
  if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
    set label [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name ${label}_port \
      -net_name ${label}_buffered
  }
  foreach iterm [[$bterm getNet] getITerms] { [$iterm getInst] setDoNotTouch 1 }
}

# REPAIR
# The case-held scan enable reaches every flop, so its net is buffered too.
estimate_parasitics -placement
repair_design -case_ports
repair_scan_enable 20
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
