source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage scan_stitch

# The groups are found for the flops where legalization puts them. From the global placement, legalization later
# took a flop by the FIFO macros 19 um from where its group had been found, beyond the group's reach.
detailed_placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# KEEP-OUTS
# Macros with their halos, the taps, and the north band under the pins.
set band_y [expr {[$core yMax] - round($north_band * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$master getName] eq $tap_cell} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# LOGIC BY GRID SQUARE
# Each square of the grid sums the centres of its placed logic cells. Cell area is also kept in 1 um bins, to
# tell crowded places from free ones.
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set square_width [expr {[$core dx] / double($columns)}]
set square_height [expr {[$core dy] / double($rows)}]

proc square_of {x y} {
  global core columns rows square_width square_height
  list [expr {min($columns - 1, int(($x - [$core xMin]) / $square_width))}] \
    [expr {min($rows - 1, int(($y - [$core yMin]) / $square_height))}]
}

set count {}
set sum_x {}
set sum_y {}
set flops {}
array set crowd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set square [square_of $x $y]
  dict incr count $square
  dict incr sum_x $square $x
  dict incr sum_y $square $y
  set bin "[expr {$x / $dbu}],[expr {$y / $dbu}]"
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set crowd($bin) [expr {[info exists crowd($bin)] ? $crowd($bin) + $area : $area}]
  if {[string match SDFH* [$master getName]]} { lappend flops [list $x $y] }
}

# Cell area within a micron of a box, from the bins.
proc crowding {lx ly ux uy} {
  global crowd dbu
  set area 0.0
  for {set x [expr {$lx / $dbu - 1}]} {$x <= $ux / $dbu + 1} {incr x} {
    for {set y [expr {$ly / $dbu - 1}]} {$y <= $uy / $dbu + 1} {incr y} {
      if {[info exists crowd($x,$y)]} { set area [expr {$area + $crowd($x,$y)}] }
    }
  }
  return $area
}

# GROUP SHAPES
# The cells of a group, with a TIEHI and a TIELO, are shared between abutting rows, widest first into the
# shortest row. Each entry of spare_rows gives a shape, the first preferred.
set members {}
foreach {name number} $spare_cells {
  for {set k 0} {$k < $number} {incr k} { lappend members $name }
}
lappend members $spare_tie_high $spare_tie_low
set by_width [lsort -integer -decreasing -index 1 [lmap name $members {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  list $name [$master getWidth]
}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set shapes {}
foreach count_of_rows $spare_rows {
  set lines [lrepeat $count_of_rows {}]
  set line_widths [lrepeat $count_of_rows 0]
  foreach entry $by_width {
    set line [lsearch -exact $line_widths [tcl::mathfunc::min {*}$line_widths]]
    lset lines $line [concat [lindex $lines $line] [list [lindex $entry 0]]]
    lset line_widths $line [expr {[lindex $line_widths $line] + [lindex $entry 1]}]
  }
  lappend shapes [list $lines [tcl::mathfunc::max {*}$line_widths] [expr {$count_of_rows * $row_height}]]
}

# ROWS
# Row segments by their lower edge, since the rows are cut at the macros.
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc segment_at {y lx ux} {
  global segments
  if {![dict exists $segments $y]} { return {} }
  foreach segment [dict get $segments $y] {
    lassign $segment slx sux
    if {$slx <= $lx && $ux <= $sux} { return $segment }
  }
  return {}
}

proc blocked {boxes lx ly ux uy} {
  global band_y
  if {$uy > $band_y} { return 1 }
  foreach box $boxes {
    lassign $box klx kly kux kuy
    if {$lx < $kux && $klx < $ux && $ly < $kuy && $kly < $uy} { return 1 }
  }
  return 0
}

# PLACES
# Of the free places for a shape within a distance of a point, the least crowded, and the nearest of equals.
proc free_place {centre_x centre_y distance shape} {
  global dbu keepouts segments row_height
  lassign $shape lines width height
  set search [expr {round($distance * $dbu)}]
  set window_lx [expr {$centre_x - $search - $width}]
  set window_ux [expr {$centre_x + $search + $width}]
  set window_ly [expr {$centre_y - $search - $height}]
  set window_uy [expr {$centre_y + $search + $height}]
  set nearby {}
  foreach box $keepouts {
    lassign $box klx kly kux kuy
    if {$klx < $window_ux && $window_lx < $kux && $kly < $window_uy && $window_ly < $kuy} { lappend nearby $box }
  }
  set best {}
  dict for {y row_list} $segments {
    if {abs($y + $height / 2 - $centre_y) > $search} continue
    foreach segment $row_list {
      lassign $segment slx sux orient site_width
      set first [expr {max($slx, $centre_x - $search - $width / 2)}]
      set first [expr {$slx + (($first - $slx + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {min($sux, $centre_x + $search + $width / 2)}]
      for {set x $first} {$x + $width <= $last} {incr x [expr {2 * $site_width}]} {
        set ux [expr {$x + $width}]
        set uy [expr {$y + $height}]
        set rows_free 1
        for {set line_y [expr {$y + $row_height}]} {$line_y < $uy} {incr line_y $row_height} {
          if {![llength [segment_at $line_y $x $ux]]} { set rows_free 0 }
        }
        if {!$rows_free || [blocked $nearby $x $y $ux $uy]} continue
        set offset [expr {abs($x + $width / 2 - $centre_x) + abs($y + $height / 2 - $centre_y)}]
        set cost [list [format %.1f [crowding $x $y $ux $uy]] $offset]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] || \
            ([lindex $cost 0] == [lindex $best 0 0] && $offset < [lindex $best 0 1])} {
          set best [list $cost $x $y $shape]
        }
      }
    }
  }
  return $best
}

# A group reaches a flop a tenth inside the limit, since legalization still moves the flops.
set limit [expr {0.9 * $spare_reach * $dbu}]

proc near {flop x y} {
  global limit
  expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y) <= $limit}
}

# A group goes near a point: each shape is tried within the search distance, and the search then widens a step
# at a time, up to the grid pitch. A group placed for a flop must reach it.
set groups {}
proc add_group {label centre_x centre_y {flop {}}} {
  global spare_search spare_pitch shapes groups keepouts
  for {set distance $spare_search} {$distance <= $spare_pitch} {set distance [expr {$distance + $spare_search}]} {
    foreach shape $shapes {
      set best [free_place $centre_x $centre_y $distance $shape]
      if {$best eq ""} continue
      lassign $best cost x y
      lassign $shape lines width height
      if {[llength $flop] && ![near $flop [expr {$x + $width / 2}] [expr {$y + $height / 2}]]} continue
      lappend groups [list $label $x $y $shape]
      lappend keepouts [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      return 1
    }
  }
  return 0
}

# GRID GROUPS
# Each square with enough logic gets a group near the centroid of that logic.
foreach square [lsort -dictionary [dict keys $count]] {
  if {[dict get $count $square] < $spare_least_cells} continue
  set centre_x [expr {round([dict get $sum_x $square] / double([dict get $count $square]))}]
  set centre_y [expr {round([dict get $sum_y $square] / double([dict get $count $square]))}]
  if {![add_group [join $square _] $centre_x $centre_y]} {
    error "no room for spares within $spare_pitch um of the logic of square $square"
  }
}

# GROUPS FOR FAR FLOPS
# A flop beyond the reach of every group, in a macro channel or a gap between the south macros, gets a group
# near the centroid of the far flops around it, the west first, until none is left. A flop that no group can
# reach, in a gap too narrow for a group, is left to the check of the routed layout.
proc uncovered {flops group} {
  lassign $group label x y shape
  set centre_x [expr {$x + [lindex $shape 1] / 2}]
  set centre_y [expr {$y + [lindex $shape 2] / 2}]
  lmap flop $flops { expr {[near $flop $centre_x $centre_y] ? [continue] : $flop} }
}

set far [lsort -integer -index 0 $flops]
set extras {}
foreach group $groups { set far [uncovered $far $group] }
set left 0
while {[llength $far]} {
  lassign [lindex $far 0] seed_x seed_y
  set cluster [lmap flop $far { expr {[near $flop $seed_x $seed_y] ? $flop : [continue]} }]
  set centre_x [expr {round([tcl::mathop::+ {*}[lmap flop $cluster { lindex $flop 0 }]] / double([llength $cluster]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}[lmap flop $cluster { lindex $flop 1 }]] / double([llength $cluster]))}]
  set square [square_of $centre_x $centre_y]
  set label "[join $square _]_far[expr {[dict exists $extras $square] ? [dict get $extras $square] + 1 : 1}]"
  # A cluster's centroid can fall where no group that reaches the seed fits, so the seed itself is tried next.
  if {[add_group $label $centre_x $centre_y [list $seed_x $seed_y]] || [add_group $label $seed_x $seed_y [list $seed_x $seed_y]]} {
    dict incr extras $square
    set far [uncovered $far [lindex $groups end]]
  } else {
    set far [lrange $far 1 end]
    incr left
  }
}

# INSERTION
# Gate inputs are tied high and flop D pins low, and spare outputs stay open. Cells and tie nets are fixed and
# untouchable, so that no repair or legalization removes, moves or sizes them. The flops are clocked from dclk,
# since sign-off counts a register with a tied clock pin as unclocked. They stay touchable until the clock-tree
# stage has moved their clock pins onto the leaves of the tree.
set clock_net [[$block findBTerm dclk] getNet]
set spares 0
set area 0.0
foreach group $groups {
  lassign $group label x y shape
  lassign $shape lines width height
  set stem "$spare_prefix$label"
  set ties {}
  foreach level {high low} {
    dict set ties $level [odb::dbNet_create $block "${stem}_$level"]
  }
  set index 0
  set line_y $y
  foreach line $lines {
    set orient [lindex [segment_at $line_y $x [expr {$x + $width}]] 2]
    set cell_x $x
    foreach name $line {
      set master [$db findMaster $name]
      if {$name in [list $spare_tie_high $spare_tie_low]} {
        set level [expr {$name eq $spare_tie_high ? "high" : "low"}]
        set inst [odb::dbInst_create $block $master "${stem}_tie_$level"]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { $iterm connect [dict get $ties $level] }
        }
      } else {
        set inst [odb::dbInst_create $block $master "${stem}_$index"]
        set flop [string match DFF* $name]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect [dict get $ties [expr {$flop ? "low" : "high"}]]
          }
        }
        incr index
        incr spares
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
      $inst setOrient $orient
      $inst setLocation $cell_x $line_y
      $inst setPlacementStatus FIRM
      if {![string match DFF* $name]} { $inst setDoNotTouch 1 }
      set cell_x [expr {$cell_x + [$master getWidth]}]
    }
    incr line_y $row_height
  }
  dict for {level net} $ties { $net setDoNotTouch 1 }
}
global_connect

set extra [llength [lsearch -all -regexp [lmap group $groups { lindex $group 0 }] {_far[0-9]+$}]]
puts [format "SPARES %d groups, %d on a %d x %d grid of %.1f x %.1f um and %d near far flops, %d spare cells of %.1f um2, %d tie cells" \
  [llength $groups] [expr {[llength $groups] - $extra}] $columns $rows [expr {$square_width / $dbu}] \
  [expr {$square_height / $dbu}] $extra $spares $area [expr {2 * [llength $groups]}]]
puts "SPARES $left flops out of reach where they stand after global placement"

save_stage spares
