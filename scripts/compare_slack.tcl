source $::env(FLOW_ROOT)/flow/settings.tcl

proc fail {message} {
  puts "SLACK FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# SESSION
# The defaults give the ECO stage's own session: both corners, both modes, the router's extraction, and the
# constraints read between two extractions, so that the port budgets' reference register is picked on
# extracted wires. COMPARE_ORDER=constraints reads them before any parasitics. A SPEF file replaces the
# extraction, and a script sourced after the constraints can change them for an experiment.
set database [setting CHECK_DATABASE ""]
set corners [setting COMPARE_CORNERS [dict keys $corner_tags]]
set modes [setting COMPARE_MODES {func shift}]
set order [setting COMPARE_ORDER parasitics]
set spef [setting COMPARE_SPEF ""]
set extra [setting COMPARE_SOURCE ""]
if {![file exists $database]} { fail "no database '$database'" }
foreach corner $corners {
  if {![dict exists $corner_tags $corner]} { fail "no corner named $corner" }
}
if {$modes ni {func shift {func shift}}} { fail "modes must be func, shift or both, not '$modes'" }
if {$order ni {constraints parasitics}} { fail "the order must be constraints or parasitics, not '$order'" }
if {$spef ne "" && ![file exists $spef]} { fail "no SPEF file $spef" }
if {$extra ne "" && ![file exists $extra]} { fail "no script $extra" }

proc read_parasitics {} {
  global spef platform
  if {$spef ne ""} {
    read_spef $spef
  } elseif {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules} message]} {
    fail "extraction failed ($message)"
  }
}

set corner_tags [dict filter $corner_tags script {corner tag} { expr {$corner in $corners} }]
set_thread_count $threads
read_libraries
read_db $database
source $platform/setRC.tcl
set ::clock_tree_built 1
if {$order eq "parasitics"} { read_parasitics }
if {$modes eq "shift"} {
  read_sdc -mode shift $shift_sdc
} else {
  read_constraints $modes
}
if {$extra ne ""} { source $extra }
read_parasitics

# PORT BUDGET REFERENCE
# The constraints as the timer holds them give the reference register of each clock's input delays (at
# sts_ready and ahb_hsel). Its arrival is set beside the mean of the clock's registers in every scene of func.
set written [file join $build compare_slack.sdc]
write_sdc -no_timestamp $written
set file [open $written]
set constraints [read $file]
close $file
file delete $written
set reference_of {}
foreach line [split $constraints \n] {
  if {![string match "set_input_delay *-max*" $line]} continue
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} $line -> pin port]} {
    dict set reference_of $port $pin
  }
}
foreach {clock port} {dclk sts_ready fclk ahb_hsel} {
  if {![dict exists $reference_of $port]} {
    puts "SLACK reference $clock none"
    continue
  }
  set name [dict get $reference_of $port]
  set pin [get_pins $name]
  foreach scene [lmap scene [get_scenes -modes func] { get_name $scene }] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { fail "no arrival of $clock at $name" }
    puts [format "SLACK reference %s %s %s early %.2f late %.2f, mean of the registers %.2f ps" $clock $scene \
      $name $early $late [mean_clock_arrival $clock $scene]]
  }
}

puts "SLACK session: corners $corners, modes $modes, [expr {$spef eq "" ? "extracted" : "SPEF [file tail $spef]"}],\
 constraints [expr {$order eq "parasitics" ? "between two parasitics reads" : "before the parasitics"}],\
 scenes [lmap scene [get_scenes] { get_name $scene }]"

# ENDPOINTS
# COMPARE_ENDPOINTS names a file of lines 'max|min ENDPOINT', and COMPARE_WORST adds the flow's own worst
# endpoints of each side (20 without a file). Every scene gets a line for each endpoint, so that it can be set
# beside one corner of sign-off.
proc slack_line {side scene path} {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  return [list $side $scene [expr {[$path slack] * 1e12}] $end $start]
}

proc endpoint_pins {name} {
  if {[string first / $name] < 0} { return [get_ports -quiet $name] }
  return [get_pins -quiet $name]
}

set listed [setting COMPARE_ENDPOINTS ""]
set entries {}
if {$listed ne ""} {
  if {![file exists $listed]} { fail "no endpoint list $listed" }
  set file [open $listed]
  set entries [split [string trim [read $file]] \n]
  close $file
  if {![llength $entries]} { fail "endpoint list $listed is empty" }
}
set count [setting COMPARE_WORST [expr {$listed eq "" ? 20 : 0}]]

set lines {}
set missing {}
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
  foreach entry $entries {
    lassign $entry side name
    if {$side ni {max min}} { fail "no side in '$entry' of $listed" }
    set pins [endpoint_pins $name]
    if {![llength $pins]} {
      puts "SLACK $side $scene none $name (no such pin)"
      dict set missing $name 1
      continue
    }
    set paths [find_timing_paths -path_delay $side -to $pins -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
      puts "SLACK $side $scene none $name (not timed in this scene)"
      continue
    }
    lappend lines [lindex [lsort -real -index 2 [lmap path $paths { slack_line $side $scene $path }]] 0]
  }
  if {!$count} continue
  foreach side {max min} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count -sort_by_slack] {
      set line [slack_line $side $scene $path]
      set end [lindex $line 3]
      if {![dict exists $found $end] || [lindex $line 2] < [lindex [dict get $found $end] 2]} { dict set found $end $line }
    }
    lappend lines {*}[lrange [lsort -real -index 2 [dict values $found]] 0 [expr {$count - 1}]]
  }
}

# REPORT
foreach line $lines {
  lassign $line side scene slack end start
  puts [format "SLACK %s %s %.2f %s %s" $side $scene $slack $end $start]
}
foreach scene [get_scenes] {
  set name [get_name $scene]
  puts [format "SLACK worst %s setup %.2f hold %.2f ps" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
if {[dict size $missing]} { fail "[dict size $missing] listed endpoints are not in the design" }
puts "SLACK report done"
