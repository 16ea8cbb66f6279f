source $::env(FLOW_ROOT)/flow/settings.tcl

set failures 0
proc fail {message} {
  global failures
  puts "SPARES FAIL: $message"
  incr failures
}

# SESSION
set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  fail "no database $database"
  exit 1
}
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : $spare_reach}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "SPARES database $database"

# CELLS BY MASTER
# A spare or tie cell carries the prefix, then its group, then its index or tie level.
set ties [list $spare_tie_high $spare_tie_low]
set spares {}
set groups {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp "^${spare_prefix}(.+)_(\[0-9\]+|tie_high|tie_low)\$" $name -> group]} {
    dict lappend groups $group $inst
    if {$master ni $ties} { lappend spares $inst }
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    lappend flops $inst
  }
}
if {![llength $spares]} {
  fail "no spare cells named $spare_prefix* in $database"
  exit 1
}

set count {}
set area {}
foreach inst $spares {
  set master [$inst getMaster]
  dict incr count [$master getName]
  dict set area [$master getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set total 0.0
puts "SPARES master | cells | area um2"
foreach master [lsort [dict keys $count]] {
  set cells [dict get $count $master]
  set master_area [expr {$cells * [dict get $area $master]}]
  set total [expr {$total + $master_area}]
  puts [format "SPARES %-22s | %5d | %7.1f" $master $cells $master_area]
}
puts [format "SPARES %-22s | %5d | %7.1f, in %d groups with %d tie cells" all [llength $spares] $total \
  [dict size $groups] [expr {[llength [concat {*}[dict values $groups]]] - [llength $spares]}]]

# CONNECTIONS AND PLACEMENT
# A spare whose output drives a net is in use, and every one of its inputs must be on a net. A free spare has
# every input on a net driven by a tie cell alone, but the clock pin of a spare flop, which must come from
# dclk, and its output on no net. Every spare and tie cell is fixed and untouchable.
proc tied {net} {
  global ties
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]} }]
  expr {[llength $drivers] == 1 && [[lindex $drivers 0] getName] in $ties}
}

proc in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
  }
  return 0
}

set inputs 0
set clocks 0
set used {}
set untied {}
set unclocked {}
set open {}
set loose {}
foreach inst $spares {
  set busy [in_use $inst]
  if {$busy} { dict incr used [[$inst getMaster] getName] }
  foreach iterm [$inst getITerms] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && [string match DFF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr clocks
      if {[$iterm getNet] eq "NULL" || [clock_port [$iterm getNet]] ne "dclk"} { lappend unclocked $pin }
    } elseif {[$iterm isInputSignal]} {
      incr inputs
      if {$busy && [$iterm getNet] eq "NULL"} { lappend open $pin }
      if {!$busy && ![tied [$iterm getNet]]} { lappend untied $pin }
    }
  }
}
foreach inst [concat {*}[dict values $groups]] {
  if {![$inst isFixed] || ![$inst isDoNotTouch]} { lappend loose "[$inst getName] [$inst getPlacementStatus]" }
}
set busy_count [tcl::mathop::+ 0 {*}[dict values $used]]
puts "SPARES $inputs inputs, [llength $untied] of free spares not tied to a tie cell, [llength $open] of spares in use\
  on no net; $clocks flop clock pins, [llength $unclocked] not from dclk; [llength $loose] cells not fixed or not dont_touch"
puts "SPARES $busy_count spares in use[expr {$busy_count ? ": [join [lmap {master cells} $used { string cat "$cells $master" }] {, }]" : ""}]"
if {[llength $untied]} { fail "inputs of free spares not tied: [lrange $untied 0 4]" }
if {[llength $open]} { fail "inputs of spares in use on no net: [lrange $open 0 4]" }
if {[llength $unclocked]} { fail "flop clock pins not from dclk: [lrange $unclocked 0 4]" }
if {[llength $loose]} { fail "cells that may move or change: [lrange $loose 0 4]" }

# REACH
# Manhattan distance from the centre of every flop to the centre of the nearest group.
set centres {}
dict for {group members} $groups {
  set lx {}
  set ly {}
  set ux {}
  set uy {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend lx [$box xMin]
    lappend ly [$box yMin]
    lappend ux [$box xMax]
    lappend uy [$box yMax]
  }
  lappend centres [list $group [expr {([tcl::mathfunc::min {*}$lx] + [tcl::mathfunc::max {*}$ux]) / 2.0 / $dbu}] \
    [expr {([tcl::mathfunc::min {*}$ly] + [tcl::mathfunc::max {*}$uy]) / 2.0 / $dbu}]]
}
set farthest {0.0}
set sum 0.0
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest {}
  foreach centre $centres {
    lassign $centre group gx gy
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $group] }
  }
  set sum [expr {$sum + [lindex $nearest 0]}]
  if {[lindex $nearest 0] > [lindex $farthest 0]} {
    set farthest [list [lindex $nearest 0] [$inst getName] $x $y [lindex $nearest 1]]
  }
}
lassign $farthest distance flop x y group
puts [format "SPARES %d flops, mean distance to the nearest group %.1f um, largest %.1f um (limit %.1f um)" \
  [llength $flops] [expr {$sum / max(1, [llength $flops])}] $distance $reach]
if {[llength $flops]} { puts [format "SPARES farthest flop %s at (%.1f, %.1f) um, nearest group %s" $flop $x $y $group] }
if {$distance > $reach} { fail [format "a flop lies %.1f um from its nearest group, beyond %.1f um" $distance $reach] }

if {$failures} { exit 1 }
puts "SPARES report done"
