source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage eco
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set plan_file $::env(FLOW_ROOT)/flow/pin_plan.txt

# A change of metal only: cells, fill and every wire that no moved pin touches stay as the base layout has them.
# Any cell that a pin net needs comes from a spare group, so the stage counts what it adds and moves, and stops
# on anything but spare cells.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Wire length of a net and the clock arrival at its loads, for the before-and-after lines.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {[$wire getLength] / double([[ord::get_db_block] getDefUnits])}]
}

proc clock_arrivals {net} {
  set lines {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend lines [format "%s at SS %.1f ps (slew %.1f), at FF %.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max] [get_property $pin arrival_min_rise]]
  }
  return [join $lines "; "]
}

proc report_pin_nets {label nets} {
  foreach net $nets {
    set text [format "METAL %s %s: %.1f um of wire" $label [$net getName] [net_length $net]]
    if {[$net getSigType] eq "CLOCK"} { append text ", " [clock_arrivals $net] }
    puts $text
  }
}

proc extract_and_read {} {
  global platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_constraints {func shift}
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# BASE TIMING
set_extraction_rules_file $platform/rcx_patterns.rules
extract_and_read
report_summary
set before [cell_places]

# PIN PLAN
# Each pin whose shapes differ from the plan gets the plan's shapes. The plan holds every pin of the block, so a
# pin that is missing from either side stops the stage.
set plan {}
set source [open $plan_file]
foreach line [split [read $source] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line name use layer x1 y1 x2 y2
  dict lappend plan $name [list $layer $x1 $y1 $x2 $y2]
}
close $source
set tech [ord::get_db_tech]
set moved_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $plan $name]} { error "pin $name is not in the plan $plan_file" }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wanted [dict get $plan $name]
  if {[lsort $shapes] eq [lsort $wanted]} continue
  if {[$bterm getSigType] in {POWER GROUND}} { error "supply pin $name differs from the plan" }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength $wanted] != 1} { error "pin $name has other than one shape" }
  set bpin [lindex $bpins 0]
  foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
  lassign [lindex $wanted 0] layer x1 y1 x2 y2
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  lappend moved_nets [$bterm getNet]
  puts [format "METAL pin %s from (%.3f, %.3f) to (%.3f, %.3f) um on %s" $name \
    [expr {([lindex $shapes 0 1] + [lindex $shapes 0 3]) / 2.0 / $dbu}] [expr {([lindex $shapes 0 2] + [lindex $shapes 0 4]) / 2.0 / $dbu}] \
    [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] $layer]
}
foreach name [dict keys $plan] {
  if {[$block findBTerm $name] eq "NULL"} { error "pin $name of the plan is not in the layout" }
}
puts "METAL [llength $moved_nets] pins moved to the plan"
report_pin_nets before $moved_nets

# HOLD PADS FROM SPARE CELLS
# A metal-only change lists here the flops whose D paths take a pad from the nearest spare group. Release 2.0's
# layout is built in full with the pins of the plan, so it has none; release 1.3's list stands in its commit.
set hold_pads {}

# A pad is a spare buffer, or a pair of spare inverters of one group, or a spare gate with every input on the
# signal (AO22 passes it, NAND2 and NOR2 invert it). The options are taken in this order, each from the nearest
# group within the spares' reach.
set pad_options {
  {BUFx2_* 1} {INVx2_* 2} {AO22x1_* 1} {NAND2x1_* 2} {NOR2x1_* 2}
}
set spare_limit [expr {$spare_reach * $dbu}]

proc spare_free {inst} {
  return [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_group {inst} {
  set name [$inst getName]
  return [string range $name 0 [string last _ $name]]
}

# Free spares of one master by group, with each group's distance from a point.
proc free_spares {pattern x y limit} {
  global spare_prefix
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} continue
    if {![spare_free $inst]} continue
    lassign [cell_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance > $limit} continue
    dict lappend groups [spare_group $inst] [list $distance $inst]
  }
  return $groups
}

proc pick_pad {x y limit} {
  global pad_options
  foreach option $pad_options {
    lassign $option pattern count
    set best {}
    dict for {group entries} [free_spares $pattern $x $y $limit] {
      if {[llength $entries] < $count} continue
      set entries [lsort -real -index 0 $entries]
      set distance [lindex $entries 0 0]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance [lmap entry [lrange $entries 0 [expr {$count - 1}]] { lindex $entry 1 }]]
      }
    }
    if {[llength $best]} { return $best }
  }
  return {}
}

# Every input of a spare cell leaves its tie net for the signal, and its output drives a new net.
proc use_spare {inst input_net output_net rerouted_name} {
  upvar $rerouted_name rerouted
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set tie [$iterm getNet]
    set kept [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch $kept
    $iterm connect $input_net
    dict set rerouted [$tie getName] $tie
  }
  [$inst findITerm Y] connect $output_net
  $inst setDoNotTouch 1
}

set padded {}
set rerouted {}
set pad_index 0
foreach name $hold_pads {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} { set flop [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$flop eq "NULL"} { error "no flop $name to pad" }
  set d [$flop findITerm D]
  set data [$d getNet]
  lassign [cell_centre $flop] x y
  set pick [pick_pad $x $y $spare_limit]
  if {![llength $pick]} { error "no free spare pad within $spare_reach um of $name" }
  lassign $pick distance chain
  set input $data
  foreach inst $chain {
    set output [odb::dbNet_create $block "spare_hold_[incr pad_index]"]
    use_spare $inst $input $output rerouted
    set input $output
  }
  $d disconnect
  $d connect $input
  dict set rerouted [$data getName] $data
  puts [format "METAL hold pad on %s from %s, %.1f um from the flop" $name \
    [join [lmap inst $chain { string cat [$inst getName] " ([[$inst getMaster] getName])" }] " and "] [expr {$distance / double($dbu)}]]
  lappend padded $name
}
puts "METAL [llength $padded] hold pads from spare cells"

# LOGIC CHANGES FROM SPARE CELLS
# A change of function gives, for each flop whose D input it drives anew, a cone of spare gates. Each gate gives
# its master and the source of each input pin: a pin of the layout (register or cell, slash, pin) whose net the
# input joins, the output of an earlier gate of the cone (its index), or the group's tie level (high or low). The last gate drives the flop's D pin. A cone takes its gates from the nearest spare group within the
# spares' reach of the flop that has every master free.
#
# Release 2.2: each sending half of the configuration and snapshot crossings clears its request toggle only on
# request_clear of its own crossing reset, crossing_hold & peer_in_reset | request & peer_acknowledge_sync, so
# the toggle's D input is !request_clear & (request ^ sent), with sent on the enable of the held data's clock
# gate. Every flop gives the complement of its register on QN.
proc toggle_cone {send reset} {
  return [list \
    [list INVx2_ASAP7_75t_L A $send.request/QN] \
    [list XOR2x1_ASAP7_75t_L A 0 B $send.u_gate.u_icg/ENA] \
    [list NOR2x1_ASAP7_75t_L A $reset.crossing_hold/QN B $reset.u_sync_request.q/QN] \
    [list NOR2x1_ASAP7_75t_L A $reset.request/QN B $reset.u_sync_acknowledge.q/QN] \
    [list AOI21x1_ASAP7_75t_L A1 2 A2 high B 3] \
    [list AO22x1_ASAP7_75t_L A1 4 A2 1 B1 low B2 low]]
}
set logic_changes [list \
  u_registers.u_config_send.request [toggle_cone u_registers.u_config_send u_registers.u_crossing_reset_fclk] \
  u_registers.u_snapshot_send.request [toggle_cone u_registers.u_snapshot_send u_registers.u_crossing_reset_dclk]]

# A register is found by its name in the RTL, which synthesis extends after a dollar sign.
proc register_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { return $inst }
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] cells match the register $name" }
  return [lindex $found 0]
}

proc source_net {source} {
  set slash [string last / $source]
  set inst [register_cell [string range $source 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $source [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on $source" }
  return [$iterm getNet]
}

# Free spares of the nearest group that holds a whole cone.
proc pick_cone {cone x y limit} {
  set wanted {}
  foreach gate $cone { dict incr wanted [lindex $gate 0] }
  set best {}
  set groups {}
  dict for {master count} $wanted {
    dict for {group entries} [free_spares $master $x $y $limit] {
      if {[llength $entries] < $count} continue
      dict set groups $group $master [lsort -real -index 0 $entries]
    }
  }
  dict for {group masters} $groups {
    if {[dict size $masters] != [dict size $wanted]} continue
    set distance [lindex [dict get $masters [lindex $cone end 0]] 0 0]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $group $masters] }
  }
  return $best
}

proc connect_input {iterm net rerouted_name} {
  upvar $rerouted_name rerouted
  set tie [$iterm getNet]
  if {$tie eq $net} return
  set kept [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch $kept
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set rerouted [$tie getName] $tie
  dict set rerouted [$net getName] $net
}

set changed_flops {}
set used_spares {}
set cone_index 0
foreach {register cone} $logic_changes {
  set flop [register_cell $register]
  set d [$flop findITerm D]
  lassign [cell_centre $flop] x y
  set pick [pick_cone $cone $x $y $spare_limit]
  if {![llength $pick]} { error "no spare group within $spare_reach um of $register holds its cone" }
  lassign $pick distance group masters
  set stem [string range $group 0 end-1]
  set outputs {}
  set names {}
  foreach gate $cone {
    set master [lindex $gate 0]
    set entries [dict get $masters $master]
    set inst [lindex $entries 0 1]
    dict set masters $master [lrange $entries 1 end]
    $inst setDoNotTouch 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] }
    }
    set inputs [lsort $inputs]
    if {$inputs ne [lsort [dict keys [lrange $gate 1 end]]]} { error "the cone of $register gives $master the inputs [dict keys [lrange $gate 1 end]]" }
    foreach {pin source} [lrange $gate 1 end] {
      set iterm [$inst findITerm $pin]
      if {$source in {high low}} {
        set net [$block findNet ${stem}_$source]
      } elseif {[string is integer -strict $source]} {
        set net [lindex $outputs $source]
      } else {
        set net [source_net $source]
      }
      if {$net eq "NULL" || $net eq ""} { error "no net for $source of $master in the cone of $register" }
      connect_input $iterm $net rerouted
    }
    set output [odb::dbNet_create $block "spare_logic_[incr cone_index]"]
    [$inst findITerm Y] connect $output
    dict set rerouted [$output getName] $output
    $inst setDoNotTouch 1
    lappend outputs $output
    lappend names "[$inst getName] ($master)"
    lappend used_spares [$inst getName]
  }
  set data [$d getNet]
  $d disconnect
  $d connect [lindex $outputs end]
  dict set rerouted [$data getName] $data
  lappend changed_flops [$flop getName]
  puts [format "METAL logic change on %s from group %s, %.1f um from the flop: %s" $register $stem \
    [expr {$distance / double($dbu)}] [join $names ", "]]
}
puts "METAL [llength $changed_flops] flops driven by [llength $used_spares] spare cells"

# ROUTE THE CHANGED NETS
# Only the nets of moved pins and of the pads lose their wires, the tie nets that the spares left among them.
# The incremental global route gives them new guides, and the detailed router connects them among the existing
# wires.
set changed_nets [concat $moved_nets [dict values $rerouted]]
if {[llength $changed_nets]} {
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -start_incremental
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion
  file mkdir $build/metal
  detailed_route -output_drc $build/metal/drc.rpt -verbose 1
}
puts "METAL [llength $changed_nets] nets routed again"
file mkdir $build/metal
set listing [open $build/metal/changed_nets.txt w]
foreach net $changed_nets { puts $listing [$net getName] }
close $listing
# With no net to route, the detailed router never ran in this session and the ECO stage's wiring stands.
set violations [expr {[llength $changed_nets] ? [detailed_route_num_drvs] : 0}]
set faults [check_wiring]

# CELLS
# Only spare cells may be added or moved.
set after [cell_places]
set added {}
set removed {}
set changed {}
dict for {name place} $after {
  if {![dict exists $before $name]} { lappend added $name }
}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  } elseif {[dict get $after $name] ne $place} {
    lappend changed $name
  }
}
puts "METAL cells: [llength $added] added, [llength $removed] removed, [llength $changed] moved or changed"
foreach name [concat $added $removed $changed] {
  if {![string match $spare_prefix* $name]} { error "cell $name changed, and it is no spare cell" }
}

# TIMING ON EXTRACTED WIRES
extract_and_read
report_pin_nets after $moved_nets
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
foreach mode {func shift} {
  set_mode $mode
  foreach net $moved_nets {
    foreach bterm [$net getBTerms] {
      set port [get_ports [$bterm getName]]
      set direction [get_property $port direction]
      if {[$net getSigType] eq "CLOCK"} continue
      foreach delay {max min} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -from $port -path_delay $delay]
        } else {
          set paths [find_timing_paths -to $port -path_delay $delay]
        }
        foreach path $paths {
          puts [format "METAL %s %s %s slack %.1f ps" $mode [$bterm getName] $delay [expr {[$path slack] * 1e12}]]
        }
      }
    }
  }
}
set_mode func
report_clock_slew
report_limits
report_summary
puts "METAL $violations router violations, $faults wiring faults"
if {$violations || $faults} { error "the metal change left $violations router violations and $faults wiring faults" }

# OUTPUTS
save_stage metal
write_verilog -remove_cells [concat $tap_cell $filler_cells] $build/metal/$top.v
write_gds -tech $platform/KLayout/asap7.lyt -allow_empty {fake.*} \
  -cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds] \
  $build/metal/$top.gds
# The constraints do not change with the metal, so the stage's SDC are the project's own, copied beside its layout.
foreach mode {func shift} { file copy -force $::env(FLOW_ROOT)/constraints/$top.$mode.sdc $build/metal/$top.$mode.sdc }
