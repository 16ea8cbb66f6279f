source $::env(FLOW_ROOT)/flow/settings.tcl
set_thread_count $threads

# DESIGN
read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $build/synth/$top.v
link_design $top
read_sdc $func_sdc
set_dont_use $dont_use_cells

# DIE SIZE
# Starting utilization counts the cells as they will be after scan insertion, with every DFFHQN flop at the area
# of its SDFH twin, plus the macros.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([12])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

# A row is five sites tall, so a 2:1 die with equal margins has a core of R rows by 10 R sites plus the two
# margins. R is fixed at release 1.1's outline, which the controller top has placed; the starting utilization
# follows from the cells.
set row_height 0.270
set site_width 0.054
set margin_sites [expr {round(2 * $core_margin / $site_width)}]
set rows $die_rows
set sites [expr {10 * $rows + $margin_sites}]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $die_width $die_height $core_width [expr {$core_uy - $core_ly}] $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * ($core_uy - $core_ly))}]]

# MACROS
proc on_grid {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# Macros stand on a 0.432 um grid, the common pitch of sites and M3 and M5 tracks, at the phase where the
# register files' 24 nm pins get plain M4 access. At other phases the router reached them through vias whose
# M4 patches broke the end-of-line rule against the macros' own supply pins.
set macro_pitch 0.432
set macro_phase [expr {$core_lx + 0.270}]

proc find_macros {pattern} {
  set found [lsort -dictionary [lmap inst [get_cells -hierarchical $pattern] { get_full_name $inst }]]
  if {![llength $found]} { error "no macro matches $pattern" }
  return $found
}

proc macro_size {name} {
  global block dbu
  set master [[$block findInst $name] getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# APP and flip row: each flip macro follows the three APP macros of its lanes. Pairs face their pins into a
# shared channel, the west one mirrored.
set app [find_macros $app_pattern]
set flip [find_macros $flip_pattern]
set row_order {}
foreach k {0 1 2} {
  lappend row_order {*}[lrange $app [expr {3 * $k}] [expr {3 * $k + 2}]] [lindex $flip $k]
}
set pairs [expr {[llength $row_order] / 2}]
lassign [macro_size [lindex $row_order 0]] row_macro_width row_macro_height
set row_y [on_grid [expr {$core_uy - $north_band - $row_macro_height}] $core_ly $row_height]
for {set p 0} {$p < $pairs} {incr p} {
  set center [expr {$core_lx + ($p + 0.5) * $core_width / $pairs}]
  set west_x [on_grid [expr {$center - $pair_channel / 2 - $row_macro_width}] $macro_phase $macro_pitch]
  set east_x [on_grid [expr {$center + $pair_channel / 2}] $macro_phase $macro_pitch]
  place_macro -macro_name [lindex $row_order [expr {2 * $p}]] -location [list $west_x $row_y] -orientation MY
  place_macro -macro_name [lindex $row_order [expr {2 * $p + 1}]] -location [list $east_x $row_y] -orientation R0
}

# State macros stand upright on the south edge, each under a gap between two pairs of the APP and flip row, so
# that no column is closed to M2 and M4 both above and below the strip under the row.
set state [find_macros $state_pattern]
set thirds [llength $state]
if {[llength $state_gaps] != $thirds} { error "state_gaps names [llength $state_gaps] gaps for $thirds state macros" }
lassign [macro_size [lindex $state 0]] state_width state_height
set state_x {}
foreach gap $state_gaps {
  lappend state_x [on_grid [expr {$core_lx + $gap * $core_width / $pairs - $state_width / 2}] $macro_phase $macro_pitch]
}

# FIFO macros share the south edge with them in lane order. Every split of the FIFOs over the spaces between the
# state macros is tried, with the FIFOs of a space spread evenly in it (or against the core edge), and the split
# that puts them nearest the middles of their fifths is kept.
set fifo [find_macros $fifo_pattern]
set parts [llength $fifo]
lassign [macro_size [lindex $fifo 0]] fifo_width fifo_height
set spaces [list [list $core_lx [lindex $state_x 0]]]
for {set k 0} {$k < $thirds} {incr k} {
  set lx [expr {[lindex $state_x $k] + $state_width}]
  set ux [expr {$k + 1 < $thirds ? [lindex $state_x [expr {$k + 1}]] : $core_ux}]
  lappend spaces [list $lx $ux]
}

proc splits {count bins} {
  if {$bins == 1} { return [list [list $count]] }
  set found {}
  for {set first 0} {$first <= $count} {incr first} {
    foreach rest [splits [expr {$count - $first}] [expr {$bins - 1}]] { lappend found [concat $first $rest] }
  }
  return $found
}

set best_cost {}
foreach split [splits $parts [llength $spaces]] {
  set places {}
  set cost 0.0
  set k 0
  foreach count $split space $spaces {
    if {!$count} continue
    lassign $space lx ux
    set west_open [expr {$lx > $core_lx}]
    set east_open [expr {$ux < $core_ux}]
    set gap [expr {($ux - $lx - $count * $fifo_width) / ($count - 1 + $west_open + $east_open)}]
    if {$gap < $south_gap} { set cost {}; break }
    for {set n 0} {$n < $count} {incr n} {
      set x [expr {$lx + $n * ($fifo_width + $gap) + ($west_open ? $gap : 0)}]
      set wanted [expr {$core_lx + ($k + 0.5) * $core_width / $parts - $fifo_width / 2}]
      lappend places $x
      set cost [expr {$cost + abs($x - $wanted)}]
      incr k
    }
  }
  if {$cost ne "" && ($best_cost eq "" || $cost < $best_cost)} {
    set best_cost $cost
    set fifo_x $places
  }
}
if {$best_cost eq ""} { error "the FIFO macros do not fit between the state macros" }

# Each macro of the south row has its pins on one side edge. The macros with the most pins choose first, each
# the side whose gap has the most width left for every pin side that faces it.
set south_row {}
foreach name $state x $state_x { lappend south_row [list $x $state_width $name] }
foreach name $fifo x $fifo_x {
  set x [on_grid $x $macro_phase $macro_pitch]
  if {$x < $core_lx} { set x [expr {$x + $macro_pitch}] }
  if {$x + $fifo_width > $core_ux} { set x [expr {$x - $macro_pitch}] }
  lappend south_row [list $x $fifo_width $name]
}
set south_row [lsort -real -index 0 $south_row]
set gaps {}
set edge $core_lx
foreach macro $south_row {
  lappend gaps [expr {[lindex $macro 0] - $edge}]
  set edge [expr {[lindex $macro 0] + [lindex $macro 1]}]
}
lappend gaps [expr {$core_ux - $edge}]
set facing [lrepeat [llength $gaps] 0]
set by_pins [lsort -integer -decreasing -index 1 [lmap macro $south_row {
  list [lindex $macro 2] [llength [[[$block findInst [lindex $macro 2]] getMaster] getMTerms]]
}]]
foreach entry $by_pins {
  set k [lsearch -exact -index 2 $south_row [lindex $entry 0]]
  set west_share [expr {[lindex $gaps $k] / (1 + [lindex $facing $k])}]
  set east_share [expr {[lindex $gaps $k+1] / (1 + [lindex $facing $k+1])}]
  set side [expr {$west_share >= $east_share ? $k : $k + 1}]
  lset facing $side [expr {[lindex $facing $side] + 1}]
  dict set south_orientation [lindex $entry 0] [expr {$side == $k ? "R0" : "MY"}]
}
set south_used {}
foreach macro $south_row {
  lassign $macro x width name
  place_macro -macro_name $name -location [list $x $core_ly] -orientation [dict get $south_orientation $name]
  lappend south_used [list $x [expr {$x + $width}]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# PINS
# Every signal pin goes where the pin plan has it, from the floorplan on: release 1.1's places, which the controller
# top has placed (flow/pin_plan.txt, generated by flow/pin_plan.py). North holds the buffer manager's buses in its
# order from the west corner, west the command, status and AHB-Lite ports, south the clocks, resets, test controls
# and scan ports. The plan's supply pins come from the power grid stage. A pin missing from either side, or with
# other than one shape, stops the stage.
set plan {}
set source [open $::env(FLOW_ROOT)/flow/pin_plan.txt]
foreach line [split [read $source] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line name use layer x1 y1 x2 y2
  dict lappend plan $name [list $use $layer $x1 $y1 $x2 $y2]
}
close $source
set tech [ord::get_db_tech]
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $plan $name]} { error "pin $name is not in the pin plan" }
  set wanted [dict get $plan $name]
  if {[llength $wanted] != 1 || [lindex $wanted 0 0] ne "SIGNAL"} { error "pin $name has other than one signal shape in the plan" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  lassign [lindex $wanted 0] use layer x1 y1 x2 y2
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  incr placed_pins
}
dict for {name shapes} $plan {
  if {[lindex $shapes 0 0] eq "SIGNAL" && [$block findBTerm $name] eq "NULL"} { error "pin $name of the plan is not in the design" }
}
puts "FLOORPLAN $placed_pins signal pins placed from the pin plan"

# TAPS AND ROWS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
