set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeram7_64x256 fakeram_256x128] {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# The supply grid and its pins would cover the cells at this scale, so they are left out of the picture.
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
