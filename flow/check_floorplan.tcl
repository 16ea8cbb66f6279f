source $::env(FLOW_ROOT)/flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

proc bus {name width} {
  set bits {}
  for {set k 0} {$k < $width} {incr k} { lappend bits "$name\[$k\]" }
  return $bits
}

# FLOW SETTINGS
check settings/utilization [expr {$target_utilization == 0.62}] "starting utilization $target_utilization"
check settings/signal_layers [expr {[lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7" && $top_signal_layer eq "M7"}] \
  "signals $signal_layers, clocks $clock_layers, top $top_signal_layer"
check settings/chains [expr {$scan_chains == 16 && $scan_balance <= 0.05}] "$scan_chains chains within [expr {100 * $scan_balance}]%"

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check outline/aspect [expr {abs($die_width - 2 * $die_height) < 0.01}] [format "die %.3f x %.3f um" $die_width $die_height]
check outline/release [expr {abs($die_width - 302.94) < 0.001 && abs($die_height - 151.47) < 0.001}] \
  [format "die %.3f x %.3f um, release 1.1's 302.940 x 151.470 um" $die_width $die_height]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set macro_area [tcl::mathop::+ {*}[lmap inst $macros { area_of $inst }]]
set cell_area [tcl::mathop::+ {*}[lmap inst $cells { area_of $inst }]]

# Starting utilization is read from the database right after the scan flops went in, before taps were counted
# as cells and before any repair.
set start_db [odb::dbDatabase_create]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { odb::read_lef $start_db $lef }
set start_block [[odb::read_def [$start_db getTech] $::env(CHECK_START_DEF)] getBlock]
set start_area 0.0
foreach inst [$start_block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} { set start_area [expr {$start_area + [area_of $inst]}] }
}
set start [expr {100 * $start_area / $core_area}]
check utilization/start [expr {abs($start - 100 * $target_utilization) <= 0.5}] \
  [format "scan-inserted cells and macros %.2f%% of the core" $start]
puts [format "NOTE utilization/placed: cells, taps and macros %.2f%% of the core" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# LOCAL DENSITY
# Cell area over the free core area in each third of the width and in 10 um bins, and the hold buffers, for the
# record of the run.
set bin 10.0
set columns [expr {int(ceil([um [$core dx]] / $bin))}]
set rows [expr {int(ceil([um [$core dy]] / $bin))}]
proc bin_add {table key value} {
  upvar $table counts
  if {[info exists counts($key)]} { set counts($key) [expr {$counts($key) + $value}] } else { set counts($key) $value }
}
foreach inst [concat $cells $macros] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro_bins" : "cell_bins"}]
  for {set x [expr {int([um [expr {[$box xMin] - [$core xMin]}]] / $bin)}]} {$x * $bin < [um [expr {[$box xMax] - [$core xMin]}]]} {incr x} {
    for {set y [expr {int([um [expr {[$box yMin] - [$core yMin]}]] / $bin)}]} {$y * $bin < [um [expr {[$box yMax] - [$core yMin]}]]} {incr y} {
      set lx [expr {max($x * $bin, [um [expr {[$box xMin] - [$core xMin]}]])}]
      set ux [expr {min(($x + 1) * $bin, [um [expr {[$box xMax] - [$core xMin]}]])}]
      set ly [expr {max($y * $bin, [um [expr {[$box yMin] - [$core yMin]}]])}]
      set uy [expr {min(($y + 1) * $bin, [um [expr {[$box yMax] - [$core yMin]}]])}]
      bin_add $kind "$x,$y" [expr {($ux - $lx) * ($uy - $ly)}]
    }
  }
}
set worst 0.0
set thirds {0.0 0.0 0.0}
set third_free {0.0 0.0 0.0}
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $rows} {incr y} {
    set area [expr {min($bin, [um [$core dx]] - $x * $bin) * min($bin, [um [$core dy]] - $y * $bin)}]
    set free [expr {$area - ([info exists macro_bins($x,$y)] ? $macro_bins($x,$y) : 0.0)}]
    set taken [expr {[info exists cell_bins($x,$y)] ? $cell_bins($x,$y) : 0.0}]
    if {$free > 0.25 * $area} { set worst [expr {max($worst, $taken / $free)}] }
    set third [expr {min(2, int(3 * ($x + 0.5) * $bin / [um [$core dx]]))}]
    lset thirds $third [expr {[lindex $thirds $third] + $taken}]
    lset third_free $third [expr {[lindex $third_free $third] + $free}]
  }
}
puts [format "NOTE density/thirds: cells over free area %.1f%%, %.1f%%, %.1f%% from west to east" \
  {*}[lmap taken $thirds free $third_free { expr {100 * $taken / $free} }]]
puts [format "NOTE density/bins: densest 10 um bin with a quarter or more free, %.1f%% of its free area" [expr {100 * $worst}]]
puts "NOTE cells/hold_buffers: [llength [lsearch -all -glob [lmap cell $cells { $cell getName }] hold*]]"

# THRESHOLD VOLTAGES
set logic [lsearch -all -inline -not -exact [lmap cell $cells { [$cell getMaster] getName }] $tap_cell]
set slvt [llength [lsearch -all -glob $logic *_ASAP7_75t_SL]]
set share [expr {100.0 * $slvt / [llength $logic]}]
check cells/slvt [expr {$share <= 32.0}] [format "%d of %d cells SLVT, %.1f%%" $slvt [llength $logic] $share]

# MACROS
set counts {}
foreach inst $macros { dict incr counts [[$inst getMaster] getName] }
check macros/count [expr {[dict get $counts fakeregfile_128x64] == 12 && [dict get $counts fakeram7_64x256] == 5 && [dict get $counts fakeram_256x128] == 3}] $counts

set legal 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set legal 0; puts "  [$inst getName] is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0; puts "  [$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      set legal 0; puts "  [$inst getName] overlaps [$other getName]"
    }
  }
}
check macros/legal $legal "inside the core, fixed, no overlap"

proc named {pattern} {
  global macros
  lsort -dictionary [lmap inst [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern] { set inst }]
}

proc inst {name} {
  global block
  $block findInst $name
}

# APP and flip row: A0 A1 A2 F0 A3 A4 A5 F1 A6 A7 A8 F2 from the west, in pairs MY then R0, under the north band.
set app [named [string map {\\ {}} $app_pattern]]
set flip [named [string map {\\ {}} $flip_pattern]]
set expected {}
foreach k {0 1 2} { lappend expected {*}[lrange $app [expr {3 * $k}] [expr {3 * $k + 2}]] [lindex $flip $k] }
set row [lsort -integer -index 1 [lmap name [concat $app $flip] { list $name [[[inst $name] getBBox] xMin] }]]
check macros/row_order [expr {[lmap entry $row { lindex $entry 0 }] eq $expected}] "west to east: [lmap entry $row { lindex $entry 0 }]"
set orientations [lmap entry $row { [inst [lindex $entry 0]] getOrient }]
check macros/row_orientation [expr {$orientations eq [lrepeat 6 MY R0]}] $orientations
set tops [lsort -unique [lmap entry $row { [[inst [lindex $entry 0]] getBBox] yMax }]]
set band [um [expr {[$core yMax] - [lindex $tops 0]}]]
check macros/row_height [expr {[llength $tops] == 1 && abs($band - $north_band) < 0.3}] [format "one row %.2f um under the core top" $band]

# South row: state macros upright from the south edge under the gaps of the APP and flip row that the settings
# name, FIFO macros in lane order.
set state [named [string map {\\ {}} $state_pattern]]
set fifo [named [string map {\\ {}} $fifo_pattern]]
set pairs [expr {([llength $app] + [llength $flip]) / 2}]
set ok [expr {[llength $state_gaps] == [llength $state]}]
set k 0
foreach name $state {
  set box [[inst $name] getBBox]
  set middle [expr {[$core xMin] + [lindex $state_gaps $k] * [$core dx] / $pairs}]
  if {[$box yMin] != [$core yMin] || [[inst $name] getOrient] ni {R0 MY} || abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) > 0.25 * $dbu} {
    set ok 0; puts "  $name at [um [$box xMin]] [um [$box yMin]] [[inst $name] getOrient]"
  }
  incr k
}
check macros/state $ok "upright on the south edge under gaps $state_gaps of the APP and flip row"
set fifo_x [lmap name $fifo { [[inst $name] getBBox] xMin }]
set ok [expr {$fifo_x eq [lsort -integer $fifo_x]}]
foreach name $fifo {
  if {[[[inst $name] getBBox] yMin] != [$core yMin] || [[inst $name] getOrient] ni {R0 MY}} { set ok 0 }
}
check macros/fifo $ok "on the south edge in lane order"

# KEEP-OUTS
# No cell may stand within the halo of a macro.
set intruders 0
set halo [expr {round($macro_halo * $dbu) - 1}]
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]
}]
foreach cell $cells {
  set place [$cell getBBox]
  set lx [$place xMin]
  set ly [$place yMin]
  set ux [$place xMax]
  set uy [$place yMax]
  foreach keepout $keepouts {
    lassign $keepout klx kly kux kuy name
    if {$lx < $kux && $klx < $ux && $ly < $kuy && $kly < $uy} {
      incr intruders
      if {$intruders <= 5} { puts "  [$cell getName] within the halo of $name" }
    }
  }
}
check keepouts/halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# PINS
proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc on_edge {names edge} {
  global die
  set missing {}
  foreach name $names {
    lassign [pin_place $name] x y layer
    if {$x eq ""} { lappend missing $name; continue }
    switch $edge {
      north { set ok [expr {abs($y - [$die yMax]) < 200}] }
      south { set ok [expr {abs($y - [$die yMin]) < 200}] }
      west  { set ok [expr {abs($x - [$die xMin]) < 200}] }
    }
    if {!$ok || $layer ni {M4 M5 M6 M7}} { lappend missing $name }
  }
  return $missing
}

set north [concat [bus llr_data 384] [bus llr_col 7] [bus llr_tag 8] llr_valid llr_ready rpl_valid rpl_ready \
  [bus dec_data 256] [bus dec_tag 8] dec_valid dec_ready dec_last]
set off [on_edge $north north]
check pins/north [expr {![llength $off]}] "[llength $north] pins, off the north edge: [lrange $off 0 4]"
set order [lmap name $north { lindex [pin_place $name] 0 }]
set ascending 1
for {set k 1} {$k < [llength $order]} {incr k} {
  if {[lindex $order $k] <= [lindex $order [expr {$k - 1}]]} {
    set ascending 0
    puts "  [lindex $north $k] is not east of [lindex $north [expr {$k - 1}]]"
    break
  }
}
check pins/north_order $ascending "the buffer manager's order from the west corner"

set west [concat cmd_valid cmd_ready [bus cmd_tag 8] [bus cmd_max_iter 6] cmd_fixed_iter cmd_no_trials \
  sts_valid sts_ready [bus sts_tag 8] [bus sts_result 2] [bus sts_trial 4] [bus sts_iterations 6] \
  ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] [bus ahb_hwdata 32] ahb_hready \
  ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]
set off [on_edge $west west]
check pins/west [expr {![llength $off]}] "[llength $west] pins, off the west edge: [lrange $off 0 4]"
set south [concat dclk fclk drst_n frst_n scan_en test_mode [bus scan_in 16] [bus scan_out 16]]
set off [on_edge $south south]
check pins/south [expr {![llength $off]}] "[llength $south] pins, off the south edge: [lrange $off 0 4]"
set signal_ports [lmap bterm [$block getBTerms] { expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]
check pins/all [expr {[llength $signal_ports] == [llength $north] + [llength $west] + [llength $south]}] "[llength $signal_ports] signal ports"

# SUPPLY
set supply_ok 1
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { set supply_ok 0 }
      }
    }
  }
  set loose 0
  foreach cell $cells {
    set iterm [$cell findITerm $net]
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net)} { incr loose }
  }
  if {$loose} {
    set supply_ok 0
    puts "  $loose cells with $net not on net $net"
  }
  if {[catch {check_power_grid -net $net} message]} {
    set supply_ok 0
    puts "  $net: $message"
  }
}
check supply/grid $supply_ok "every cell on VDD and VSS, both grids connected, pins on M9"

# PLACEMENT
check placement/legal [expr {![catch {check_placement} message]}] "check_placement [string range $message 0 80]"

# ROUTING LAYERS
# Signal wires are read from the DEF, whose NETS section holds no supply wiring.
set channel [open $::env(CHECK_DEF)]
set text [read $channel]
close $channel
set from [string first "\nNETS " $text]
set high [expr {$from < 0 ? 0 : [regexp -all {\m(M8|M9|Pad|VIA78|VIA89)\M} [string range $text $from end]]}]

# East-west wires across the middle of the die, against the tracks there
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set crossings {}
foreach layer {M2 M4 M6} {
  set count 0
  foreach {- x1 x2} [regexp -all -inline "\\m$layer \\( (\\d+) \\d+(?: \\d+)? \\) \\( (\\d+) \\*" [string range $text $from end]] {
    if {min($x1, $x2) < $middle && max($x1, $x2) > $middle} { incr count }
  }
  set tracks 0
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  for {set k 0} {$k < [$grid getNumGridPatternsY]} {incr k} { incr tracks [lindex [$grid getGridPatternY $k] 1] }
  lappend crossings "$layer $count of $tracks"
}
puts "NOTE routing/middle: signal wires across the middle of the die, [join $crossings {, }] tracks"
unset text
check routing/layers [expr {$high == 0}] "$high signal wire shapes or vias above M7"

# SCAN CHAINS
# The cell that drives a net, looked for behind buffers and inverters.
proc driver_behind_buffers {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# The input port that a net comes from through buffers and inverters, if any.
proc root_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set all_flops [lsearch -all -inline -glob [lmap cell $cells { expr {[string match SDFH* [[$cell getMaster] getName]] ? $cell : ""} }] ?*]
# Spare flops stay out of the chains, and are counted apart.
set plain_flops 0
set spare_flops 0
foreach cell $cells {
  if {![string match DFF* [[$cell getMaster] getName]]} continue
  if {[string match "$spare_prefix*" [$cell getName]]} { incr spare_flops } else { incr plain_flops }
}
check scan/flops [expr {$plain_flops == 0}] "[llength $all_flops] scan flops, $plain_flops flops without scan besides $spare_flops spare flops"
set seen {}
set lengths {}
set chain_faults {}
for {set k 0} {$k < 16} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set domain ""
  set latched ""
  set last ""
  while 1 {
    if {$net eq "NULL"} { lappend chain_faults "chain $k breaks after $length flops"; break }
    set next [next_in_chain $net]
    if {[llength $next] != 1} { lappend chain_faults "chain $k forks or breaks after $length flops: $next"; break }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$k\]"} { lappend chain_faults "chain $k ends at $item" }
      if {$last ne "" && [regexp $sync_first_stage [$last getName]]} { lappend chain_faults "chain $k ends on [$last getName]" }
      break
    }
    set clock [clock_port [[$item findITerm CLK] getNet]]
    if {$kind eq "latch"} {
      if {$clock ne $domain} { lappend chain_faults "chain $k: lockup [$item getName] not on the clock of the flop before it" }
      set latched $clock
      set net [[$item findITerm Q] getNet]
      continue
    }
    if {[dict exists $seen $item]} { lappend chain_faults "chain $k meets [$item getName] again"; break }
    dict set seen $item $k
    if {$domain ne "" && $clock ne $domain && $latched ne $domain} {
      lappend chain_faults "chain $k passes from $domain to $clock at [$item getName] without a lockup latch"
    }
    if {$domain ne "" && $clock eq $domain && $latched ne ""} {
      lappend chain_faults "chain $k has a lockup latch inside one clock tree before [$item getName]"
    }
    set domain $clock
    set latched ""
    set last $item
    incr length
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $length
}
check scan/chains [expr {![llength $chain_faults]}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"
check scan/coverage [expr {[dict size $seen] == [llength $all_flops]}] "[dict size $seen] of [llength $all_flops] flops on a chain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check scan/balance [expr {$longest > 0 && $longest - $shortest <= 0.05 * $longest}] "lengths $shortest to $longest"

# Each scan output comes from an AND gate with scan_en, so that it stays low in functional mode.
set ungated {}
for {set k 0} {$k < 16} {incr k} {
  set gate [driver_behind_buffers [[$block findBTerm "scan_out\[$k\]"] getNet]]
  if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]]} { lappend ungated $k; continue }
  if {[root_port [[$gate findITerm B] getNet]] ne "scan_en"} { lappend ungated $k }
}
check scan/output_gates [expr {![llength $ungated]}] "scan outputs not gated by scan_en: $ungated"

# Scan enable: the port drives one buffer, and no net of its tree drives more than 128 pins.
set enable_net [[$block findBTerm scan_en] getNet]
set worst 0
set nets [list $enable_net]
set port_loads [llength [lsearch -all [lmap iterm [$enable_net getITerms] { $iterm isInputSignal }] 1]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set worst [expr {max($worst, [llength $loads])}]
  foreach iterm $loads {
    if {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
  }
}
check scan/enable [expr {$port_loads == 1 && $worst <= 128}] "port drives $port_loads pins, largest fanout in its tree $worst"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
