set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeram7_64x256 fakeram_256x128] {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would cover the cells at this scale, so it is left out of the picture.
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] { odb::dbSWire_destroy $swire }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
