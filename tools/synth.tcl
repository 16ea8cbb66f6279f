set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT is the base library and SLVT is allowed on late paths. The macros' views come last, because the first
# file sets the units.
set vt_libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend vt_libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $vt_libs
read_liberty [lmap macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x128} { string cat $platform/lib/NLDM/$macro.lib }]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef -library [lmap macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x128} { string cat $platform/lef/$macro.lef }]

# CELL CHOICE
# Flops are limited to DFFHQNx1 and x2, whose scan twins SDFHx1 and x2 replace them after the floorplan.
# Scan flops, latches and clock gates are placed by the flow or instantiated in the RTL, never inferred.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx3_* DFFLQ* DFFASRHQNx1_*
  SDF* DHL* DLL* ICG*
}

# REGISTERS
# Registers pair by name with the RTL and keep their polarity, so that sign-off and equivalence find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/$::env(SYNTH_TOP).v

# REPORTS
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_estimate -path_count 20 > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
