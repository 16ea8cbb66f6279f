source $::env(FLOW_ROOT)/flow/settings.tcl

proc fail {message} {
  puts "CONGESTION FAIL: $message"
  exit 1
}

# SESSION
# The finished layout is routed again globally from its placement alone, with the flow's layer adjustment, so
# that layouts compare on their placement and netlist rather than on the bookkeeping of incremental routes.
set database $::env(CHECK_DATABASE)
if {![file exists $database]} { fail "no database $database" }
set_thread_count $threads
read_libraries
read_db $database
read_sdc $func_sdc
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
if {!$cleared} { fail "no routed nets in $database" }
puts "CONGESTION wires of $cleared nets cleared"

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set report $::env(CHECK_REPORT)
file delete $report
global_route -congestion_report_file $report -allow_congestion
if {![file exists $report]} { fail "no congestion report written" }
set edges 0
set tracks 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {congestion:([0-9]+)} $line -> over]} {
    incr edges
    incr tracks $over
  }
}
close $file
puts "CONGESTION $edges gcell edges above the adjusted capacity by $tracks tracks"
puts "CONGESTION report done"
