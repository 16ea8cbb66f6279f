source $::env(FLOW_ROOT)/flow/settings.tcl
set view $::env(FLOW_VIEW)
if {$view ni {abstract parasitics netlist timing}} { error "no view named $view" }
set views $build/views
file mkdir $views
set_thread_count $threads

# One corner's libraries, for a timing model of that corner alone.
proc read_corner_libraries {corner} {
  global platform corner_tags macro_masters
  define_corners $corner
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $file
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# SESSION
# With both corners loaded the model of each gets the slow clock-to-output, so a timing session reads one.
if {$view eq "timing"} {
  set corner $::env(FLOW_CORNER)
  read_corner_libraries $corner
}
read_db $build/metal/$top.odb

# ABSTRACT
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# PARASITICS
if {$view eq "parasitics"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$top.spef
}

# NETLIST
if {$view eq "netlist"} {
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $views/$top.v
}

# TIMING MODEL
# The constraints are read from a copy without set_driving_cell, since a timing model can count the clock
# port's driving cell into every arc.
if {$view eq "timing"} {
  set ::clock_tree_built 1
  set model_sdc $views/$top.func.$corner.sdc
  set source [open $func_sdc]
  set copy [open $model_sdc w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $copy $line }
  }
  close $source
  close $copy
  read_sdc $model_sdc
  file delete $model_sdc
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  foreach clock {dclk fclk} {
    puts [format "VIEW %s %s: mean clock arrival %.1f ps, the origin of the port budgets" $corner $clock [mean_clock_arrival $clock]]
  }
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib
}
