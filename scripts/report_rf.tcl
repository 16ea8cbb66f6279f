source $::env(FLOW_ROOT)/flow/settings.tcl

proc fail {message} {
  puts "RF FAIL: $message"
  exit 1
}

# SESSION
read_libraries
set database $::env(CHECK_DATABASE)
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Once the tree is built, the clock port drives no flop directly, and the constraints propagate the clocks.
set clock_net [[$block findBTerm dclk] getNet]
set direct_flops 0
foreach iterm [$clock_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr direct_flops }
}
set ::clock_tree_built [expr {$direct_flops == 0}]
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# A routed database is extracted, a placed one estimated. Extraction refuses a layout with shorts, and the
# report then falls back to estimates and says so.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set parasitics "placement parasitics"
if {$routed} {
  if {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "RF NOTE: extraction of the routed layout failed ($message)"
  } else {
    set parasitics "extracted parasitics"
  }
}
if {$parasitics ne "extracted parasitics"} { estimate_parasitics -placement }

# REGISTER FILE CELLS
# Synthesis flattens the design, so the register file's flops and clock gates keep its instance name while
# its input logic does not. That logic is counted as the cells whose every load lies in the register file. The
# R2 mux shares its cells with the edge-sign path into the state memory's write register and is left out.
set prefix u_decoder.u_state_rf.
set members [dict create]
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} { dict set members $inst named }
}
if {![dict size $members]} { fail "no instance under $prefix" }

proc storage {inst} {
  regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]
}

proc only_into {inst cells} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {![dict exists $cells [$load getInst]]} { return 0 }
      incr loads
    }
  }
  expr {$loads > 0}
}

set frontier [dict keys $members]
while {[llength $frontier]} {
  set added {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        if {[dict exists $members $cell] || [storage $cell] || [[$cell getMaster] isBlock]} continue
        if {[only_into $cell $members]} {
          dict set members $cell input
          lappend added $cell
        }
      }
    }
  }
  set frontier $added
}

set counts [dict create named 0 input 0]
set areas [dict create named 0.0 input 0.0]
dict for {inst kind} $members {
  set master [$inst getMaster]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# PORTS
# Each entry has a fixed role. OLD gives R_old to every lane (R0), FIN gives R_new to every lane (R1) and feeds
# the store mux (R2), NEXT takes the prefetch (W0), FIN takes the lane accumulators (W1), and OLD takes NEXT at
# the first R_old of a layer. Only R2 has a select. A write port is every path that ends on the data pin of its
# entry, of its registered enable or of that enable's clock gate, where there is one.
proc rf_cells {pattern} {
  get_cells -quiet "$::prefix$pattern"
}

proc rf_inputs {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [rf_cells $pattern] {
      foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in {D ENA}} { lappend pins $pin }
      }
    }
  }
  return $pins
}

# A path whose start or end matches a pattern of skip belongs to another port, or to the reset, which is no
# port of the register file. Several paths an endpoint are kept so that a skipped one hides no other.
proc worst {arguments skip} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 8 \
    -unique_paths_to_endpoint -sort_by_slack {*}$arguments]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $start] || [string match $pattern $end]} { set skipped 1 }
    }
    if {$skipped} continue
    return [list [expr {[$path slack] * 1e12}] $start $end]
  }
  return {}
}

set old [rf_cells old_q*]
set fin [rf_cells fin_q*]
set next [rf_cells next_q*]
if {![llength $old] || ![llength $fin] || ![llength $next]} { fail "an entry of the register file is missing" }

# The store mux reaches the state memory's write data register, whose other source is the edge signs. Its
# select comes from the issue stage's store counters.
set store_register u_decoder.u_state_memory.data_q*
set store_data [get_cells -quiet $store_register]
set store_select [get_cells -quiet u_decoder.u_issue.*]
if {![llength $store_data] || ![llength $store_select]} { fail "no store data or select register found" }

set reset {drst_n frst_n u_reset_sync*}
set ports [list \
  R0 {OLD to the lanes} [list -from $old] {} \
  R1 {FIN to the lanes} [list -from $fin] [list $store_register] \
  R2 {FIN to the state memory} [list -from [concat $fin $store_select] -to $store_data] {} \
  W0 {prefetch into NEXT} [list -to [rf_inputs {next_q* prefetch_q* *prefetch_gate*}]] $reset \
  W1 {accumulators into FIN} [list -to [rf_inputs {fin_q* finish_q* *finish_gate*}]] $reset \
  copy {NEXT into OLD} [list -to [rf_inputs {old_q* copy_q* *copy_gate*}]] $reset]

# REPORT
puts [format "RF %d named cells under %s, %.1f um2, and %d cells of their input logic, %.1f um2: %.1f um2" \
  [dict get $counts named] $prefix [dict get $areas named] [dict get $counts input] [dict get $areas input] \
  [expr {[dict get $areas named] + [dict get $areas input]}]]
puts [format "RF %-5s %-28s %12s  %s" port path "slack (ps)" "worst path"]
set missing 0
foreach {port role arguments skip} $ports {
  set result [worst $arguments $skip]
  if {![llength $result]} {
    puts [format "RF %-5s %-28s %12s" $port $role "not found"]
    incr missing
    continue
  }
  lassign $result slack from to
  puts [format "RF %-5s %-28s %12.1f  %s -> %s" $port $role $slack $from $to]
}
if {$missing} { fail "$missing ports without a timed path" }
puts "RF clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}], slow corner, $parasitics"
