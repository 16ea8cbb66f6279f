set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set top ldpc_engine
set threads $::env(FLOW_THREADS)
set func_sdc $::env(FLOW_ROOT)/constraints/ldpc_engine.func.sdc
set shift_sdc $::env(FLOW_ROOT)/constraints/ldpc_engine.shift.sdc
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram_256x128}

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [lmap macro $macro_masters { string cat $platform/lef/$macro.lef }]
set corner_tags {slow SS fast FF}

# FLOORPLAN
set target_utilization 0.62                ;# release 1.1's, which sized the outline
set die_rows 545                       ;# 302.94 x 151.47 um, release 1.1's outline, kept for the controller top
set core_margin 2.16                   ;# 8 rows, 40 sites
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0
set north_band 12.0                    ;# LLR and decoded-data registers under the pins
set pair_channel 10.0                  ;# pin channel inside each pair of the APP and flip row
set south_gap 4.0                      ;# least space between macros of the south row
# The middle state macro stands one gap east of the middle of its lanes. The rotators' east-west wiring crosses
# the middle, and with the macro there it had only M6 over 84 um of the height.
set state_gaps {1 4 5}                 ;# gaps between pairs of the APP and flip row, counted from the west
set app_pattern {*app*u_macro}
set flip_pattern {*flip*u_macro}
set fifo_pattern {*fifo*u_macro}
set state_pattern {*state*u_macro}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set routing_adjustment 0.25            ;# share of each layer kept back in global routing

# SCAN
set scan_chains 16
set scan_balance 0.05
set lockup_cell DLLx1_ASAP7_75t_L
set sync_first_stage {\.meta\$}        ;# first flop of every two-flop synchronizer

# PLACEMENT
set place_density 0.70
set read_register_pattern {^u_decoder\.u_app\.app_q\[}
set read_band_rows 5                   ;# 1.35 um, 52% full with the 576 read registers

# SPARES
# A group holds what a metal-only change most often needs: a gate or two of control logic, an inverted or gated
# enable, a flop for a one-cycle delay, and a mux on a two-bit field (AO22 with an inverted select).
set spare_cells {
  INVx2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 2
  XOR2x1_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  DFFHQNx1_ASAP7_75t_L 2
}
set spare_prefix spare_
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_rows {4 8}                   ;# rows that a group spans, the second for narrow gaps
set spare_pitch 25.0                   ;# um between grid lines, both ways
set spare_least_cells 150              ;# logic cells that earn a grid square its own group
set spare_search 5.0                   ;# um around the logic's centroid searched for room
set spare_reach 25.0                   ;# um, Manhattan, from any flop to its nearest group

# CLOCK TREE
# SLVT buffers shorten the insertion delay, and with it the 5% derate on the tree branches that a path does not
# share, which the port paths pay on the whole insertion.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew 30                  ;# ps, inside the port registers' window of 5% of the period
# Hold repair pads only the ends that miss the margin. Left to itself, it also pads ends that meet it, against
# coupling and variation that sign-off does not count: the route stage of run spares-2 added 3,941 hold cells
# where 66 ends missed the margin.
# Sign-off read 1.4 to 2 ps less hold at FF than the flow on macro and register-file paths, so the flow repairs to
# 7 ps for a 5 ps target.
set hold_margin 7                      ;# ps
set setup_margin 25                    ;# ps of setup slack that repair aims for and hold padding may not take
set macro_gate_buffer BUFx4_ASAP7_75t_SL   ;# drives a macro clock gate's clock pin from beside the tree driver
set macro_clock_lead 2                 ;# tree levels between a macro's clock gate and the nearest leaf buffer

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SESSION
# Liberty is not kept in the database, so every stage reads both corners again. The macros have a typical view
# only, which stands in at both corners.
proc read_libraries {} {
  global platform corner_tags macro_masters corner_libraries
  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    foreach vt {LVT SLVT} {
      foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
        read_liberty -corner $corner $file
        dict lappend corner_libraries $corner $file
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
      dict lappend corner_libraries $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Functional mode times every stage. Shift mode joins from the clock tree on, where its hold paths (the scan
# inputs, QN to SI, the reset pins) become real, and gets scenes at both corners. Commands keep to func.
proc read_constraints {modes} {
  global func_sdc shift_sdc corner_libraries
  read_sdc -mode func $func_sdc
  if {"shift" in $modes} {
    read_sdc -mode shift $shift_sdc
    if {![llength [get_scenes -modes shift]]} {
      dict for {corner files} $corner_libraries { define_scene shift_$corner -mode shift -liberty $files }
    }
    set_mode func
  }
}

# Cells that synthesis may not use stay barred from repair too, but for the HB delay cells.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}

proc open_stage {previous} {
  global build top func_sdc platform signal_layers clock_layers threads dont_use_cells
  set_thread_count $threads
  read_libraries
  read_db $build/$previous/$top.odb
  read_sdc $func_sdc
  set_dont_use $dont_use_cells
  # The HB delay cells fall under the bar on fractional drives, but they pad hold paths with fewer cells and
  # less area than BUFx2, so hold repair may use them.
  unset_dont_use [get_lib_cells HB*]
  source $platform/setRC.tcl
  # The platform's clock wire estimate is far above M5's, which carries the tree.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The clock port that a net comes from, through clock gates, buffers and inverters.
proc clock_port {net} {
  global clock_of
  if {[info exists clock_of($net)]} { return $clock_of($net) }
  set port ""
  foreach bterm [$net getBTerms] { set port [$bterm getName] }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[$cell findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set port [clock_port [[$cell findITerm A] getNet]]
      }
    }
  }
  set clock_of($net) $port
  return $port
}

# The next element of a chain is the one SI pin, lockup D pin or scan output that the net reaches through buffers,
# inverters and the output gate.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $cell]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $cell]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match scan_out_gate_* [$cell getName]] && $pin eq "A")} {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Case analysis holds scan_en in both modes, and the timer then leaves the slews of its tree out, which sign-off
# counts. The tree is repaired, and its limits reported, with the functional hold taken off for the while.
proc repair_scan_enable {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

proc report_limits {} {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -violators
  set_case_analysis 0 [get_ports scan_en]
}

# Sign-off holds register clock pins to 60 ps of slew at the typical corner; the slow corner is counted here.
proc report_clock_slew {} {
  set sharp 0
  set blunt 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > 60} { incr blunt } else { incr sharp }
  }
  puts "CLOCK $blunt of [expr {$sharp + $blunt}] clock pins above 60 ps of slew at the slow corner"
}

proc save_stage {stage} {
  global build top
  file mkdir $build/$stage
  write_db $build/$stage/$top.odb
  write_def $build/$stage/$top.def
}

# One line per stage for the run table: worst slack by clock, total negative slack, and the area and count of
# cells without macros, taps and fillers.
proc report_summary {} {
  set figures {}
  foreach clock {dclk fclk} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $clock]
      set slack [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
      lappend figures "$clock $check $slack"
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  puts [format "TIMING %s ps (func), worst setup %.1f, worst hold %.1f ps (all modes), setup TNS %.1f ps, hold TNS %.1f ps, %d cells, %.1f um2" \
    [join $figures ", "] [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min] $cells $area]
}

# Hold cells whose ends keep the margin without them, on extracted wires in both modes. Each end has a budget,
# its least hold slack less the margin, and a cell goes only if every end in its fan-out can still pay the cell's
# own delay. A chain of cells thus loses no more than its ends can spare. The cells are taken out in the
# database, and their input nets lose their wires for the router.
proc remove_unneeded_hold_cells {margin} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} continue
    set input_pin [get_pins "[$inst getName]/A"]
    set output_pin [get_pins "[$inst getName]/Y"]
    set delay [expr {max([get_property $output_pin arrival_min_rise] - [get_property $input_pin arrival_min_rise], \
      [get_property $output_pin arrival_min_fall] - [get_property $input_pin arrival_min_fall])}]
    set ends [lsort -unique [lmap pin [get_fanout -from $output_pin -endpoints_only -flat] { get_full_name $pin }]]
    lappend cells [list $inst $delay $ends]
  }
  set budget {}
  foreach mode {func shift} {
    set_mode $mode
    foreach cell $cells {
      foreach name [lindex $cell 2] {
        set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack > 1e29} continue
        set spare [expr {$slack - $margin}]
        if {![dict exists $budget $name] || $spare < [dict get $budget $name]} { dict set budget $name $spare }
      }
    }
  }
  set_mode func
  set removed {}
  foreach cell [lsort -real -index 1 $cells] {
    lassign $cell inst delay ends
    set fits [llength $ends]
    foreach name $ends {
      if {![dict exists $budget $name] || [dict get $budget $name] < $delay} { set fits 0; break }
    }
    if {!$fits} continue
    foreach name $ends { dict set budget $name [expr {[dict get $budget $name] - $delay}] }
    lappend removed $inst
  }
  set rewired {}
  foreach inst $removed {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] { if {[$iterm getInst] ne $inst} { lappend loads $iterm } }
    foreach iterm $loads {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set rewired [$input getName] 1
  }
  foreach name [dict keys $rewired] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [llength $removed]
}
