source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage scan_swap

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_summary

save_stage place
