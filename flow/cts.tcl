source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage resize

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well apart from the flops that talk to
# them. Their clock pins are taken off before the tree. After it, each macro gets a buffer of its own, like the
# leaf buffer of the nearest flops of the same net, driven from the net that drives that leaf buffer, so that it
# is clocked with those flops. A clock pin loads 25 fF, which hung on a leaf net directly took its slew to
# 112 ps. The leaf must come from the macro's own net through tree buffers alone, so that no clock gate is
# passed that the RTL does not have.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend macro_clocks $inst [list $iterm [$net getName]]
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

proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves [tree_source $net] [list $x $y $net]
}
set dbu [$block getDefUnits]
set macro_buffers 0
dict for {inst pins} $macro_clocks {
  lassign [lindex $pins 0] iterm source
  lassign [$iterm getAvgXY] found x y
  set parent [$block findNet $source]
  set master $clock_root_buffer
  if {[dict exists $leaves $source]} {
    set best {}
    foreach leaf [dict get $leaves $source] {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    set leaf_buffer [net_driver [lindex $best 1]]
    if {$leaf_buffer ne "" && [regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
      set parent [[$leaf_buffer findITerm A] getNet]
      set master [[$leaf_buffer getMaster] getName]
    }
  }
  set loads {}
  foreach pin $pins {
    [lindex $pin 0] connect $parent
    lappend loads [get_pins "[$inst getName]/[[[lindex $pin 0] getMTerm] getName]"]
  }
  set outward [expr {[$inst getOrient] eq "MY" ? 3.0 : -3.0}]
  set location [list [expr {$x / double($dbu) + $outward}] [expr {$y / double($dbu)}]]
  insert_buffer -buffer_cell $master -load_pins $loads -location $location -buffer_name macro_clock \
    -net_name macro_clock
  incr macro_buffers
}
puts "CLOCK $macro_buffers macro clock buffers"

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
report_clock_slew
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout}
report_summary

save_stage cts
