source $::env(FLOW_ROOT)/flow/settings.tcl

proc fail {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

# SESSION
# Both corners are loaded, so a pin's latest arrival is the slow corner's and its earliest the fast corner's.
set database $::env(CHECK_DATABASE)
if {![file exists $database]} { fail "no database $database" }
read_libraries
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
if {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules} message]} {
  fail "extraction failed ($message)"
}

# Clock pins of one clock's flops and latches, the clock gates' own left out.
proc clock_pins {pins clock} {
  set found {}
  foreach pin $pins {
    if {![string match */CLK [get_full_name $pin]]} continue
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    if {$clock in [lmap each [get_property $pin clocks] { get_property $each name }]} { lappend found $pin }
  }
  return $found
}

proc spread {pins property} {
  set values [lmap pin $pins { get_property $pin $property }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

# PORT REGISTERS
# The registers that take a data input or drive an output of the clock's interfaces, whose spread the port
# budgets have to absorb.
set interfaces {
  dclk {{llr_* cmd_* rpl_* dec_* sts_*} 0.05}
  fclk {{ahb_*} 0.05}
}
foreach {clock entry} $interfaces {
  lassign $entry patterns share
  set sinks [clock_pins [get_pins -hierarchical */CLK] $clock]
  if {![llength $sinks]} { fail "no register clock pins on $clock" }
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set captured {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set instance [get_property $pin instance]
    if {$instance eq ""} continue
    set clock_pin [get_pins -quiet "[get_full_name $instance]/CLK"]
    if {[llength $clock_pin]} { lappend captured $clock_pin }
  }
  set launched [get_fanin -to $outputs -startpoints_only -flat]
  set ports [clock_pins [lsort -unique [concat $captured $launched]] $clock]
  if {![llength $ports]} { fail "no port registers on $clock" }

  lassign [spread $sinks arrival_max_rise] slow_low slow_mean slow_high
  lassign [spread $sinks arrival_min_rise] fast_low fast_mean fast_high
  lassign [spread $ports arrival_max_rise] port_low port_mean port_high
  set period [get_property [get_clocks $clock] period]
  puts [format "CLOCK %s: %d register clock pins, insertion %.1f to %.1f ps (mean %.1f) at SS, %.1f to %.1f ps at FF, skew %.1f ps at SS" \
    $clock [llength $sinks] $slow_low $slow_high $slow_mean $fast_low $fast_high [expr {$slow_high - $slow_low}]]
  puts [format "CLOCK %s ports: %d port registers, insertion %.1f to %.1f ps (mean %.1f) at SS, spread %.1f ps against %.1f ps (%.0f%% of the period)" \
    $clock [llength $ports] $port_low $port_high $port_mean [expr {$port_high - $port_low}] [expr {$share * $period}] [expr {100 * $share}]]
}
puts "CLOCK report done"
