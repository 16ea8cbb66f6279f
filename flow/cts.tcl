source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage resize

set block [ord::get_db_block]

# MACRO CLOCK GATES
# Each macro clock pin has a clock gate of its own, which clocks the macro only in its access cycles. The tree
# builder would give the gates a tree of their own, clocked well apart from the flops that talk to the macros.
# Their clock pins are taken off before the tree. After it, each gate is driven from the tree two levels above the
# leaf buffer of the nearest flops and stands by that net's driver, and a buffer like the leaf buffer drives the
# macro pin from beside it. The macros then clock with the gated flops that write them rather than some 30 ps
# after, which pays part of their 50 ps hold time. A gate or buffer by the macro pin, with its long wire hung on
# the tree net, loaded that net enough to take the slew at the far pin to 84 ps, and two levels up such buffers
# raised the upper tree's skew from 35 to 59 ps. The upper tree's own slew reached 80 ps at SS, so each gate
# takes its clock from a small buffer of its own beside the driver. The leaf must come from the gate's own net
# through tree buffers alone, so that no clock gate is passed that the RTL does not have.
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}

set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate [net_driver $net]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    set clock_pin [$gate findITerm CLK]
    lappend macro_gates [list $gate $iterm [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}

# SPARE FLOP CLOCK PINS
# The spare flops join the tree once it is built, each on the leaf net of the nearest flop clocked straight from
# dclk, so that the tree comes out as it would without them. As sinks of the tree builder they drew its leaves
# apart, and run spares-1 took 1,259 more hold cells.
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match "$spare_prefix*" [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  lappend spare_flops [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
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
# Spare flops onto the leaves
foreach spare $spare_flops {
  lassign $spare inst source
  lassign [$inst getLocation] x y
  set best {}
  foreach leaf [dict get $leaves $source] {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  [$inst findITerm CLK] connect [lindex $best 1]
}
foreach inst [$block getInsts] {
  if {[string match "$spare_prefix*" [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "CLOCK [llength $spare_flops] spare flops on the leaf nets of their nearest flops"

set dbu [$block getDefUnits]
foreach entry $macro_gates {
  lassign $entry gate pin source
  lassign [$pin getAvgXY] found x y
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
      for {set level 0} {$level < $macro_clock_lead} {incr level} {
        set driver [net_driver $parent]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        set parent [[$driver findITerm A] getNet]
      }
    }
  }
  [$gate findITerm CLK] connect $parent
  set driver [net_driver $parent]
  if {$driver ne ""} {
    $gate setLocation {*}[$driver getLocation]
    $gate setPlacementStatus PLACED
    lassign [$driver getLocation] driver_x driver_y
    insert_buffer -buffer_cell $macro_gate_buffer -load_pins [get_pins "[$gate getName]/CLK"] \
      -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
      -buffer_name macro_gate_clock -net_name macro_gate_clock
  }
  set macro [$pin getInst]
  set outward [expr {[$macro getOrient] eq "MY" ? 3.0 : -3.0}]
  set location [list [expr {$x / double($dbu) + $outward}] [expr {$y / double($dbu)}]]
  insert_buffer -buffer_cell $master -load_pins [get_pins "[$macro getName]/[[$pin getMTerm] getName]"] \
    -location $location -buffer_name macro_clock -net_name macro_clock
}
puts "CLOCK [llength $macro_gates] macro clock gates by their tree drivers, each with a buffer at its macro pin"

# SCAN ORDER
# The chains were stitched by location before the tree, so most successive flops sat on different leaf buffers
# and their QN to SI paths needed hold cells. Between its lockup latches, each chain now takes its flops leaf by
# leaf, keeping the first and last flop of every run in place. A flop's SI is taken straight from the QN net of
# the flop before it, and buffers left without a load are removed.
# A step between two leaves pays the derate of both branches below their common tree net. With the nearest leaf
# next, 296 scan inputs kept hold cells (release 2.0's first layout), most on steps whose leaves clocked within
# 5 ps of each other but met only near the root. The next leaf is therefore the one whose common net with the
# current leaf lies fewest levels up, among the leaves within the step reach of the nearest.
set scan_step_reach 10.0               ;# um
proc chain_elements {k} {
  global block
  set elements {}
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  while 1 {
    set next [next_in_chain $net]
    if {[llength $next] != 1} { error "chain $k forks or breaks after [llength $elements] elements" }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} { return $elements }
    lappend elements [list $kind $item]
    set net [[$item findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
}

proc tree_path {net} {
  set path {}
  while 1 {
    lappend path [$net getName]
    set driver [net_driver $net]
    if {$driver eq ""} { return $path }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return $path
    }
  }
}

# Levels from the first leaf up to the common tree net of both
proc divergence {from to} {
  global tree_paths
  if {$from eq $to} { return 0 }
  set level 0
  set target [dict get $tree_paths $to]
  foreach net [dict get $tree_paths $from] {
    if {$net in $target} { return $level }
    incr level
  }
  return 99
}

proc leaf_order {first flops} {
  global scan_step_reach block
  set reach_dbu [expr {$scan_step_reach * [$block getDefUnits]}]
  set groups {}
  foreach flop $flops { dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop }
  lassign [$first getLocation] x y
  set current [[[$first findITerm CLK] getNet] getName]
  set order {}
  while {[dict size $groups]} {
    set distances {}
    dict for {leaf members} $groups {
      set least {}
      foreach flop $members {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$least eq "" || $distance < $least} { set least $distance }
      }
      lappend distances [list $least $leaf]
    }
    set distances [lsort -integer -index 0 $distances]
    set reach [expr {[lindex $distances 0 0] + $reach_dbu}]
    set best {}
    foreach entry $distances {
      lassign $entry distance leaf
      if {$distance > $reach} break
      set level [divergence $current $leaf]
      if {$best eq "" || $level < [lindex $best 0]} { set best [list $level $leaf] }
    }
    set current [lindex $best 1]
    set members [dict get $groups $current]
    dict unset groups $current
    while {[llength $members]} {
      set nearest {}
      set index 0
      foreach flop $members {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $index] }
        incr index
      }
      set flop [lindex $members [lindex $nearest 1]]
      set members [lreplace $members [lindex $nearest 1] [lindex $nearest 1]]
      lappend order $flop
      lassign [$flop getLocation] x y
    }
  }
  return $order
}

proc leaf_pairs {flops} {
  set shared 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]} { incr shared }
  }
  return $shared
}

# Steps between leaves whose common tree net lies more than one level up
proc far_steps {flops} {
  set far 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    if {[divergence [[[$a findITerm CLK] getNet] getName] [[[$b findITerm CLK] getNet] getName]] > 1} { incr far }
  }
  return $far
}

set tree_paths {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $tree_paths [$leaf getName]]} { dict set tree_paths [$leaf getName] [tree_path $leaf] }
}

set far_before 0
set far_after 0
set pairs_before 0
set pairs_after 0
set pairs_total 0
set old_nets {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set runs {{}}
  foreach element [chain_elements $k] {
    lassign $element kind item
    if {$kind eq "latch"} { lappend runs {}; continue }
    lset runs end [concat [lindex $runs end] [list $item]]
  }
  foreach run $runs {
    if {[llength $run] < 4} continue
    set first [lindex $run 0]
    set order [concat [list $first] [leaf_order $first [lrange $run 1 end-1]] [list [lindex $run end]]]
    incr pairs_before [leaf_pairs $run]
    incr pairs_after [leaf_pairs $order]
    incr far_before [far_steps $run]
    incr far_after [far_steps $order]
    incr pairs_total [expr {[llength $run] - 1}]
    foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
      set si [$flop findITerm SI]
      set source [[$previous findITerm QN] getNet]
      if {[$si getNet] eq $source} continue
      lappend old_nets [[$si getNet] getName]
      $si disconnect
      $si connect $source
    }
  }
}

proc remove_unloaded_buffers {net} {
  global block
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded_buffers $input
}
set removed [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { remove_unloaded_buffers $net }
}
set removed [expr {$removed - [llength [$block getInsts]]}]
puts "SCAN reordered by leaf: $pairs_before to $pairs_after of $pairs_total successive flop pairs share a leaf, $far_before to $far_after steps between leaves that meet above their parents, $removed buffers removed"

# TIMING REPAIR
# Port budgets now count from the mean clock arrival, so the constraints are read again, with shift mode.
set ::clock_tree_built 1
read_constraints {func shift}
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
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
