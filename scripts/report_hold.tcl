source $::env(FLOW_ROOT)/flow/settings.tcl

proc fail {message} {
  puts "HOLD FAIL: $message"
  exit 1
}

# SESSION
# One mode a session. Hold is read at the fast corner on extracted wires, as sign-off reads it, and the
# constraints are read on those wires, so that the port budgets count from the same reference register.
set database $::env(CHECK_DATABASE)
set mode $::env(CHECK_MODE)
if {![file exists $database]} { fail "no database $database" }
if {$mode ni {func shift}} { fail "no mode named $mode" }
set_thread_count $threads
read_libraries
read_db $database
set ::clock_tree_built 1
source $platform/setRC.tcl
if {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules} message]} {
  fail "extraction failed ($message)"
}
read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc is_hold_cell {inst} { return [regexp {^hold[0-9]+$} [$inst getName]] }

# ENDPOINTS OF EACH HOLD CELL
# A hold cell belongs to the timing endpoints in its fan-out, through any logic after it.
proc endpoints_of {inst} {
  set pins [get_fanout -from [get_pins "[$inst getName]/Y"] -endpoints_only -flat]
  return [lsort -unique [lmap pin $pins { get_full_name $pin }]]
}

set cells {}
set ends {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set found [endpoints_of $inst]
  lappend cells [list [$inst getName] $area $found]
  foreach pin $found { dict set ends $pin 1 }
}
if {![llength $cells]} { fail "no hold cells in $database" }

# CLASS OF AN ENDPOINT
proc endpoint_class {name start} {
  if {[string first / $name] < 0} { return "output port" }
  set pin [get_pins $name]
  set master [get_property [get_property $pin instance] ref_name]
  set port [lindex [split $name /] end]
  if {[string match fake* $master]} {
    if {[regexp {addr} $port]} { return "macro address" }
    if {[regexp {mask} $port]} { return "macro mask" }
    if {[regexp {^(wd|wdata)} $port]} { return "macro data" }
    return "macro enable"
  }
  if {$port eq "SI"} { return "scan input" }
  if {[string match ICG* $master]} { return "clock gate enable" }
  if {[string match DLL* $master]} { return "lockup latch" }
  if {$start eq "port"} { return "flop D behind a port" }
  return "flop D"
}

# TIMING OF EACH ENDPOINT
# The hold path's own figures at the fast corner: the library's hold time, the launch and capture clock
# arrivals, and the slack with and without the delay that the hold cells and their wires add.
proc hold_delay {path_end} {
  set delay 0.0
  set previous ""
  foreach point [$path_end points] {
    set name [get_full_name [$point pin]]
    set arrival [$point arrival]
    if {$previous ne "" && [regexp {^hold[0-9]+/(A|Y)$} $name]} {
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $delay
}

set figures {}
dict for {name unused} $ends {
  set pins [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set path_ends [find_timing_paths -path_delay min -to $pins -corner fast -group_path_count 1]
  if {![llength $path_ends]} { dict set figures $name [list "no endpoint timed in $mode mode" {}]; continue }
  set path_end [lindex $path_ends 0]
  set start_pin [$path_end startpoint]
  set start_name [get_full_name $start_pin]
  if {[string first / $start_name] < 0} {
    set start port
    set launch [[lindex [$path_end points] 0] arrival]
  } else {
    set start cell
    set clock_pin [get_pins -quiet "[get_full_name [get_property $start_pin instance]]/CLK"]
    set launch [expr {[llength $clock_pin] ? [get_property $clock_pin arrival_min_rise] * 1e-12 : 0.0}]
  }
  set capture [$path_end target_clk_arrival]
  set slack [$path_end slack]
  set padding [hold_delay $path_end]
  dict set figures $name [list [endpoint_class $name $start] \
    [list [$path_end margin] $launch $capture [$path_end crpr] $slack [expr {$slack - $padding}]]]
}

# CLASSES
# A cell whose endpoints fall in several classes counts in the class of its endpoint with the least slack
# without the hold cells.
set count {}
set met_bare {}
set met_margin {}
set area_of {}
set endpoint_values {}
foreach cell $cells {
  lassign $cell name area found
  set best [list "no endpoint timed in $mode mode" 1.0]
  foreach pin $found {
    lassign [dict get $figures $pin] class values
    set bare [expr {[llength $values] ? [lindex $values 5] : 1.0}]
    if {$bare < [lindex $best 1]} { set best [list $class $bare] }
  }
  set class [lindex $best 0]
  dict incr count $class
  foreach {threshold key} {0.0 met_bare 5e-12 met_margin} {
    dict incr $key $class 0
    if {[lindex $best 1] >= $threshold && [lindex $best 1] < 1.0} { dict incr $key $class }
  }
  dict set area_of $class [expr {[dict exists $area_of $class] ? [dict get $area_of $class] + $area : $area}]
}
dict for {name entry} $figures {
  lassign $entry class values
  if {[llength $values]} { dict lappend endpoint_values $class $values }
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts [format "HOLD %s mode: %d hold cells, %d endpoints behind them" $mode [llength $cells] [dict size $ends]]
puts "HOLD class | cells | area um2 | endpoints | hold time | launch | capture | capture-launch | crpr | slack | slack without hold cells (medians, ps) | cells whose endpoints meet hold without them, at 0 and at 5 ps"
foreach class [lsort [dict keys $count]] {
  set rows [expr {[dict exists $endpoint_values $class] ? [dict get $endpoint_values $class] : {}}]
  set medians {}
  foreach index {0 1 2 3 4 5} { lappend medians [expr {[llength $rows] ? [median [lmap row $rows { lindex $row $index }]] * 1e12 : 0}] }
  set skews [lmap row $rows { expr {([lindex $row 2] - [lindex $row 1]) * 1e12} }]
  lassign $medians margin launch capture crpr slack bare
  puts [format "HOLD %-30s | %6d | %8.1f | %6d | %5.1f | %6.1f | %6.1f | %6.1f | %6.1f | %5.1f | %6.1f | %6d | %6d" $class \
    [dict get $count $class] [dict get $area_of $class] [llength $rows] $margin $launch $capture \
    [expr {[llength $skews] ? [median $skews] : 0}] $crpr $slack $bare [dict get $met_bare $class] \
    [dict get $met_margin $class]]
}
set detail $::env(CHECK_DETAIL)
set out [open $detail w]
puts $out "endpoint,class,hold_time_ps,launch_ps,capture_ps,crpr_ps,slack_ps,slack_without_hold_cells_ps"
dict for {name entry} $figures {
  lassign $entry class values
  puts $out [join [concat [list $name $class] [lmap value $values { format %.2f [expr {$value * 1e12}] }]] ,]
}
close $out
puts "HOLD report done"
