source $::env(FLOW_ROOT)/flow/settings.tcl

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

set started [clock milliseconds]
foreach name {CHECK_DATABASE CHECK_ACTIVITY CHECK_BENCH_LOG CHECK_TABLE CHECK_DETAIL} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database $::env(CHECK_DATABASE)
set activity $::env(CHECK_ACTIVITY)
set bench_log $::env(CHECK_BENCH_LOG)

# WORKLOAD RUN
# The simulator prints its own warnings after the bench ends, so the verdict is the bench's last line of its own.
if {![file exists $bench_log]} { fail "no simulation log $bench_log" }
set handle [open $bench_log]
set bench_text [read $handle]
close $handle
set bench_lines [lsearch -all -inline -regexp [split $bench_text \n] {^BENCH( |$)}]
if {[lindex $bench_lines end] ne "BENCH PASS" || [lsearch -glob $bench_lines "BENCH FAIL*"] >= 0} {
  fail "the workload run did not pass, log $bench_log"
}
if {![file exists $activity] || [file size $activity] == 0} { fail "no activity file $activity" }
if {![file exists $database]} { fail "no database $database" }

# SESSION
# The typical corner alone, with the macros' own views.
set_thread_count $threads
foreach vt {LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] { read_liberty $file }
}
foreach macro $macro_masters { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
if {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules} message]} {
  fail "extraction failed ($message)"
}

# The bench must run the clocks at the constraints' periods, or its activity belongs to another rate.
if {![regexp {dclk ([0-9.]+) ns, fclk ([0-9.]+) ns} $bench_text -> dclk_ns fclk_ns]} { fail "no clock periods in $bench_log" }
foreach {clock ns} [list dclk $dclk_ns fclk $fclk_ns] {
  set period [get_property [get_clocks $clock] period]
  if {abs($period - 1000.0 * $ns) > 0.5} { fail "the bench runs $clock at $ns ns, the constraints at $period ps" }
}

# ACTIVITY
# The dump holds the nets of the block, and each net's signal goes to every pin on it. A pin left out takes the
# default activity. Outside the flops' and macros' clock pins, which are checked one by one below, a pin carries
# about 0.2 uW on average, so more than 0.1% of the pins left out fails the report.
set read_started [clock milliseconds]
read_vcd -nets -scope ldpc_engine_tb/dut $activity
set read_seconds [expr {([clock milliseconds] - $read_started) / 1000.0}]
with_output_to_variable annotation { report_activity_annotation }
set pins 0
set unannotated -1
foreach line [split [string trim $annotation] \n] {
  if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} { fail "unparsed annotation line '$line'" }
  incr pins $count
  if {$origin eq "unannotated"} { set unannotated $count }
}
if {$unannotated < 0 || $pins == 0} { fail "no annotation count in '$annotation'" }
set unannotated_limit [expr {$pins / 1000}]
puts [format "POWER activity %s, %d pins, %d unannotated (limit %d), read in %.0f s" \
  [file tail $activity] $pins $unannotated $unannotated_limit $read_seconds]
if {$unannotated > $unannotated_limit} {
  report_activity_annotation -report_unannotated
  fail "$unannotated pins without activity, above $unannotated_limit"
}

# GROUPS
# Registers keep the name of their RTL unit, but synthesis flattens the design and names most logic cells
# afresh. Such a cell goes to the unit of every register, clock gate or macro that its outputs reach through
# logic and buffers. Where they lie in several units it counts as shared, and where they lie outside the units
# below, or at an output port, as other logic. POWER_UNITS in the environment can replace a unit's patterns.
set units {
  lanes {u_decoder.u_lanes*}
  rotator {u_decoder.u_rotator*}
  inverse_rotator {u_decoder.u_inverse_rotator*}
  register_file {u_decoder.u_state_rf*}
  ranking {u_decoder.u_ranking*}
  memories {u_decoder.u_fifo* u_decoder.u_app* u_decoder.u_flip* u_decoder.u_state_memory*}
  ahb_registers {u_registers*}
}
if {[info exists ::env(POWER_UNITS)]} { set units [dict merge $units $::env(POWER_UNITS)] }

set groups {
  macros {SRAM macros}
  clock {clock tree buffers and gates}
  flop_clock {flop clock pins}
  flop_data {flop data}
  hold {hold cells}
  spare {spare and tie cells}
  lanes {lanes logic}
  rotator {forward rotator logic}
  inverse_rotator {inverse rotator logic}
  register_file {register file logic}
  ranking {ranking logic}
  memories {FIFO and memory interface logic}
  ahb_registers {AHB registers logic}
  shared {logic shared by units}
  other {other logic}
  port_buffers {port buffers}
  repair_buffers {repair buffers}
}

proc unit_of {name} {
  dict for {unit patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $unit }
    }
  }
  return ""
}

# The database keeps the netlist's escapes in names, which the timer's reports drop.
proc plain {name} { string map {\\ ""} $name }

proc storage {master} { regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName] }

# Units reached from a logic cell's outputs, "" standing for an output port or a register outside the units.
proc reach {inst} {
  global reached
  if {[info exists reached($inst)]} { return $reached($inst) }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { lappend found "" }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      set master [$cell getMaster]
      if {[$master isBlock] || [storage $master]} {
        lappend found [unit_of [plain [$cell getName]]]
      } else {
        lappend found {*}[reach $cell]
      }
    }
  }
  set reached($inst) [lsort -unique $found]
}

# A buffer or inverter on a clock net is part of the tree, wherever it came from.
proc on_clock_net {inst} {
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return 0 }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
  expr {[clock_port [$input getNet]] in {dclk fclk}}
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set group_of [dict create]
set flavour_of [dict create]
set physical 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical
    continue
  }
  if {[$master isBlock] && [string match fake* $cell]} {
    set group macros
  } elseif {[string match spare_* $name] || [regexp {^TIE(HI|LO)} $cell]} {
    set group spare
  } elseif {[regexp {^(clkbuf_|macro_clock)} $name] || [string match ICG* $cell]
            || [on_clock_net $inst]} {
    set group clock
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set group hold
  } elseif {[storage $master]} {
    set group flop_data
  } elseif {[regexp {^(input|output)[0-9]+$|_port[0-9]+$} $name]} {
    set group port_buffers
  } elseif {[regexp {^(rebuffer|split|load_slew|wire|max_length)[0-9]+$} $name]} {
    set group repair_buffers
  } elseif {[set unit [unit_of $name]] ne ""} {
    set group $unit
  } elseif {[regexp {^(_[0-9]+_|remap[0-9]+)$} $name]} {
    set found [reach $inst]
    set group [expr {[llength $found] > 1 ? "shared" : ([lindex $found 0] eq "" ? "other" : [lindex $found 0])}]
  } else {
    set group other
  }
  dict set group_of $name [list $group [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  if {[regexp {_ASAP7_75t_(L|SL)$} $cell -> flavour]} { dict set flavour_of $name $flavour }
}

# POWER OF EVERY CELL
proc cell_power {cells} {
  with_output_to_variable text { report_power -instances $cells -digits 6 }
  set power [dict create]
  foreach line [lrange [split [string trim $text] \n] 3 end] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
        || ![string is double -strict $internal] || ![string is double -strict $switching]
        || ![string is double -strict $leakage]} {
      fail "unparsed power line '$line'"
    }
    dict set power [plain $name] [list $internal $switching $leakage]
  }
  return $power
}

set all_cells [get_cells *]
set power [cell_power $all_cells]
with_output_to_variable text { report_power -digits 6 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> design_internal design_switching design_leakage design_total]} {
  fail "no total in the design's power report"
}

# CLOCK PINS OF FLOPS AND MACROS
# The timer gives a pin of a clock network the activity of its clock, and every other clock and enable pin
# must have its own from the dump. A second pass holds every other pin of the flops and macros still, at its
# own duty, so that their internal power is what the clock edges alone cost.
set clock_pins {CLK rclk wclk clk}
set enable_pins {ren_in wen_in ce_in}
set bare {}
set still [dict create]
set clocked_cells {}
set macro_duty [dict create]
set macro_rate [dict create]
foreach cell $all_cells {
  set name [plain [get_full_name $cell]]
  if {![dict exists $group_of $name] || [lindex [dict get $group_of $name] 0] ni {flop_data macros}} continue
  lappend clocked_cells $cell
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    lassign [get_property $pin activity] density duty origin
    if {$port in [concat $clock_pins $enable_pins] && $origin ni {vcd saif clock}} { lappend bare [get_full_name $pin] }
    if {$port in $enable_pins} { dict set macro_duty $name $port $duty }
    if {$port in {rclk wclk clk}} { dict set macro_rate $name $port $density }
    if {$port in $clock_pins} continue
    dict lappend still [format %.3f $duty] $pin
  }
}
if {[llength $bare]} { fail "[llength $bare] clock or enable pins without activity from the dump: [lrange $bare 0 4]" }
dict for {duty list} $still { set_power_activity -pins $list -density 0 -duty $duty }
set clock_power [cell_power $clocked_cells]

# TABLE
set totals [dict create]
dict for {group label} $groups { dict set totals $group {0 0.0 0.0 0.0 0.0} }
proc add {group area internal switching leakage} {
  global totals
  lassign [dict get $totals $group] cells sum_area sum_internal sum_switching sum_leakage
  dict set totals $group [list [incr cells] [expr {$sum_area + $area}] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
}

set detail [open $::env(CHECK_DETAIL) w]
puts $detail "instance,group,internal_mw,switching_mw,leakage_mw"
dict for {name entry} $group_of {
  lassign $entry group area
  if {![dict exists $power $name]} { fail "no power reported for $name" }
  lassign [lmap value [dict get $power $name] { expr {$value * 1e3} }] internal switching leakage
  if {$group eq "flop_data"} {
    set clock_internal [expr {[lindex [dict get $clock_power $name] 0] * 1e3}]
    add flop_clock $area $clock_internal 0.0 0.0
    set internal [expr {$internal - $clock_internal}]
    puts $detail "$name,flop_clock,$clock_internal,0,0"
  }
  add $group $area $internal $switching $leakage
  puts $detail "$name,$group,$internal,$switching,$leakage"
}
close $detail

set csv [open $::env(CHECK_TABLE) w]
puts $csv "group,cells,area_um2,internal_mw,switching_mw,leakage_mw,total_mw"
puts [format "POWER %-34s %7s %10s %10s %10s %10s %10s" group cells "area um2" "internal" "switching" "leakage" "total mW"]
set sum {0 0.0 0.0 0.0 0.0}
set empty {}
dict for {group label} $groups {
  lassign [dict get $totals $group] cells area internal switching leakage
  if {$cells == 0} { lappend empty $label }
  set total [expr {$internal + $switching + $leakage}]
  puts [format "POWER %-34s %7d %10.1f %10.3f %10.3f %10.3f %10.3f" $label $cells $area $internal $switching $leakage $total]
  puts $csv [format "%s,%d,%.2f,%.4f,%.4f,%.4f,%.4f" $label $cells $area $internal $switching $leakage $total]
  # The two flop rows share their cells, which the total counts once.
  if {$group eq "flop_clock"} { set cells 0; set area 0.0 }
  set sum [lmap a $sum b [list $cells $area $internal $switching $leakage] { expr {$a + $b} }]
}
lassign $sum cells area internal switching leakage
set total [expr {$internal + $switching + $leakage}]
puts [format "POWER %-34s %7d %10.1f %10.3f %10.3f %10.3f %10.3f" total $cells $area $internal $switching $leakage $total]
puts $csv [format "total,%d,%.2f,%.4f,%.4f,%.4f,%.4f" $cells $area $internal $switching $leakage $total]
close $csv
puts "POWER table [file normalize $::env(CHECK_TABLE)], $physical fill and tap cells left out"
if {[llength $empty]} { fail "groups without cells: [join $empty {, }]" }

# THRESHOLD VOLTAGE
# Standard cells by flavour, with their share of the cells and their leakage at this corner. SLVT is held to 32%.
set flavour_cells {L 0 SL 0}
set flavour_leakage {L 0.0 SL 0.0}
dict for {name flavour} $flavour_of {
  dict incr flavour_cells $flavour
  dict set flavour_leakage $flavour [expr {[dict get $flavour_leakage $flavour] + [lindex [dict get $power $name] 2] * 1e3}]
}
set standard [expr {[dict get $flavour_cells L] + [dict get $flavour_cells SL]}]
if {$standard == 0} { fail "no standard cells of either flavour" }
foreach {flavour label} {L LVT SL SLVT} {
  puts [format "POWER flavour %-5s %7d cells, %5.1f%% of the standard cells, leakage %.4f mW" $label \
    [dict get $flavour_cells $flavour] [expr {100.0 * [dict get $flavour_cells $flavour] / $standard}] \
    [dict get $flavour_leakage $flavour]]
}

# The groups must add up to the design's own figure, or a cell was missed.
if {abs($total - $design_total * 1e3) > 1e-4 * $design_total * 1e3} {
  fail [format "groups add up to %.3f mW, the design to %.3f mW" $total [expr {$design_total * 1e3}]]
}

# MACRO CLOCK PINS
# A clock pin costs its energy at every edge, whatever its enable. The pin sees the share of the dclk cycles
# that its edge rate gives, and the enable is high in the share that its duty gives, so the difference is the
# share of the pin's cycles spent with the enable low.
set enables {rclk ren_in wclk wen_in clk ce_in}
set dclk_rate [lindex [get_property [get_ports dclk] activity] 0]
if {!($dclk_rate > 0)} { fail "no activity on the dclk port" }
puts [format "POWER %-50s %9s %9s %9s %9s %9s" macro "total mW" "clock mW" "enable" "duty" "idle mW"]
set macro_sums {0.0 0.0 0.0}
foreach name [lsort -dictionary [dict keys $group_of]] {
  if {[lindex [dict get $group_of $name] 0] ne "macros"} continue
  set macro_total [expr {([tcl::mathop::+ {*}[dict get $power $name]]) * 1e3}]
  set clock_total [expr {[lindex [dict get $clock_power $name] 0] * 1e3}]
  # The two clock pins of a register file cost the same energy an edge in the macro's Liberty, so their shares
  # of the clock power follow their edge rates. A pass with the write clock held still does not split them,
  # since the timer keeps a clock pin at its clock's activity.
  if {[dict exists $macro_rate $name wclk]} {
    set read_rate [dict get $macro_rate $name rclk]
    set write_rate [dict get $macro_rate $name wclk]
    set read_part [expr {$clock_total * $read_rate / ($read_rate + $write_rate)}]
    set parts [list rclk $read_part wclk [expr {$clock_total - $read_part}]]
  } else {
    set parts [list clk $clock_total]
  }
  set idle 0.0
  set duties {}
  foreach {pin part} $parts {
    set enable [dict get $enables $pin]
    set duty [dict get $macro_duty $name $enable]
    set clocked [expr {[dict get $macro_rate $name $pin] / $dclk_rate}]
    if {$clocked > 0} { set idle [expr {$idle + $part * max(0.0, $clocked - $duty) / $clocked}] }
    lappend duties $enable [format %.3f $duty]
  }
  puts [format "POWER %-50s %9.3f %9.3f %9s %9s %9.3f" $name $macro_total $clock_total \
    [join [dict keys $duties] /] [join [dict values $duties] /] $idle]
  set macro_sums [lmap a $macro_sums b [list $macro_total $clock_total $idle] { expr {$a + $b} }]
}
lassign $macro_sums macro_total clock_total idle
puts [format "POWER %-50s %9.3f %9.3f %9s %9s %9.3f" "all macros" $macro_total $clock_total "" "" $idle]
puts [format "POWER macros spend %.1f%% of their power on clock edges, %.1f%% on edges while the enable is low" \
  [expr {100.0 * $clock_total / $macro_total}] [expr {100.0 * $idle / $macro_total}]]
puts [format "POWER TT, extracted parasitics, %.0f s in the report session" \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "POWER report done"
