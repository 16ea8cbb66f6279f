source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK net comes from.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {dclk fclk}} { error "[$inst getName] is clocked from '$port'" }
  lappend flops [list {*}[center $inst] $port $inst]
}
set total [llength $flops]

# CHAINS
# The flops are cut into vertical strips of equal count, one chain each. A chain snakes up and down narrow columns
# of its strip, so it starts and ends at the south edge near the scan ports. Where a strip holds fclk flops, they
# are taken out and stitched in one run at the place of the first of them, so that the chain changes clock tree
# at most twice.
set columns 6
set by_x [lsort -integer -index 0 $flops]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set strip [lrange $by_x [expr {$k * $total / $scan_chains}] [expr {($k + 1) * $total / $scan_chains - 1}]]
  set order {}
  set size [llength $strip]
  for {set c 0} {$c < $columns} {incr c} {
    set column [lsort -integer -index 1 [lrange $strip [expr {$c * $size / $columns}] [expr {($c + 1) * $size / $columns - 1}]]]
    lappend order {*}[expr {$c % 2 ? [lreverse $column] : $column}]
  }
  set dclk_flops [lsearch -all -inline -exact -index 2 $order dclk]
  set fclk_flops [lsearch -all -inline -exact -index 2 $order fclk]
  if {[llength $fclk_flops] && [llength $dclk_flops]} {
    set at [lsearch -exact -index 2 $order fclk]
    set at [expr {min(max($at, 1), [llength $dclk_flops] - 1)}]
    set order [concat [lrange $dclk_flops 0 [expr {$at - 1}]] $fclk_flops [lrange $dclk_flops $at end]]
  }

  # A chain must not end on the first flop of a synchronizer, which would hand its unsettled output to the port.
  set last [expr {[llength $order] - 1}]
  if {[regexp $sync_first_stage [[lindex $order $last 3] getName]]} {
    for {set n [expr {$last - 1}]} {$n >= 0} {incr n -1} {
      set candidate [lindex $order $n]
      if {[lindex $candidate 2] eq [lindex $order $last 2] && ![regexp $sync_first_stage [[lindex $candidate 3] getName]]} {
        set order [concat [lrange $order 0 [expr {$n - 1}]] [lrange $order [expr {$n + 1}] end] [list $candidate]]
        break
      }
    }
  }
  # Nor may a lockup latch follow a synchronizer's first flop: its output must reach flops of its own clock only.
  for {set n 0} {$n < [llength $order] - 1} {incr n} {
    set here [lindex $order $n]
    if {[lindex $here 2] eq [lindex $order [expr {$n + 1}] 2]} continue
    if {![regexp $sync_first_stage [[lindex $here 3] getName]]} continue
    for {set m [expr {$n - 1}]} {$m >= 0} {incr m -1} {
      set candidate [lindex $order $m]
      if {[lindex $candidate 2] eq [lindex $here 2] && ![regexp $sync_first_stage [[lindex $candidate 3] getName]]} {
        set order [lreplace [lreplace $order $m $m $here] $n $n $candidate]
        break
      }
    }
  }
  lappend chains $order
}

set lengths [lmap chain $chains { llength $chain }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > $scan_balance * $longest} { error "chains of $shortest to $longest flops are not balanced" }

# STITCHING
# A DLLx1 lockup latch, open while the clock of the flop before it is low, holds the bit for half a cycle where
# a chain passes to the other clock tree.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Takes out a net that drives nothing, with the cells that drive it and, in turn, their own unloaded inputs.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach cell $drivers {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_unloaded $input }
}

set lockups 0
set lockup_master [$db findMaster $lockup_cell]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set previous [port_net "scan_in\[$k\]"]
  set previous_flop {}
  foreach entry $chain {
    lassign $entry x y port inst
    if {$previous_flop ne "" && $port ne [lindex $previous_flop 2]} {
      set from [lindex $previous_flop 3]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
      $latch setLocation [expr {([lindex $previous_flop 0] + $x) / 2}] [expr {([lindex $previous_flop 1] + $y) / 2}]
      $latch setPlacementStatus PLACED
      set previous [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_flop $entry
  }

  # The RTL ties the scan output low. The chain takes it over through an AND gate with scan_en, so that the port
  # stays low in functional mode, as the RTL has it, and carries the chain only in shift mode.
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  if {$tie_net ne "NULL"} { remove_unloaded $tie_net }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set out_net [odb::dbNet_create $block "scan_out_gated_$k"]
  [$gate findITerm Y] connect $out_net
  $bterm connect $out_net
  lassign [lindex $chain end] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
global_connect

puts "SCAN $scan_chains chains of $shortest to $longest flops, $total flops, $lockups lockup latches"

save_stage scan_stitch
