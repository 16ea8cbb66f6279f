source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage resize

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well apart from the flops that talk to
# them. Their clock pins are taken off before the tree and hung after it on the leaf net of the nearest flop
# whose clock comes from the same net through tree buffers alone, so that no clock gate is passed that the RTL
# does not have. A macro whose net clocks no flop goes back on that net.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

proc tree_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves [tree_source $net] [list $x $y $net]
}
foreach entry $macro_clocks {
  lassign $entry iterm source
  lassign [$iterm getAvgXY] found x y
  set best [list 0 [$block findNet $source]]
  if {[dict exists $leaves $source]} {
    set best {}
    foreach leaf [dict get $leaves $source] {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
  }
  $iterm connect [lindex $best 1]
}

# TIMING REPAIR
# Port budgets now count from the mean clock arrival, so the constraints are read again, with shift mode.
set ::clock_tree_built 1
read_constraints {func shift}
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout}
report_summary

save_stage cts
