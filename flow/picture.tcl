source $::env(FLOW_ROOT)/flow/settings.tcl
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

# CHANGED NETS
# A picture of a metal-only change keeps the wires of the nets that the change routed again, and no others.
if {[info exists ::env(PICTURE_NETS)]} {
  set source [open $::env(PICTURE_NETS)]
  set kept [lsearch -all -inline -not [split [read $source] \n] {}]
  close $source
  set kept [lsort -unique $kept]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL" || [lsearch -sorted $kept [$net getName]] >= 0} continue
    odb::dbWire_destroy [$net getWire]
  }
  puts "PICTURE wires of [llength $kept] changed nets kept"
}

# SPARE GROUPS
# A spare group is a few microns across, too small to show here, so each gets a box on M8, which the picture
# otherwise leaves empty, 1.5 um wider than the group on every side.
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(.+)_(\[0-9\]+|tie_high|tie_low)\$" [$inst getName] -> group]} continue
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] lx ly ux uy
    set corners [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
      [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
  }
  dict set boxes $group $corners
}
set marks [odb::dbNet_create $block spare_groups]
$marks setSpecial
set wire [odb::dbSWire_create $marks ROUTED]
set layer [[ord::get_db_tech] findLayer M8]
set margin [expr {round(1.5 * [$block getDefUnits])}]
dict for {group corners} $boxes {
  lassign $corners lx ly ux uy
  odb::dbSBox_create $wire $layer [expr {$lx - $margin}] [expr {$ly - $margin}] [expr {$ux + $margin}] [expr {$uy + $margin}] STRIPE
}
puts "PICTURE [dict size $boxes] spare groups marked"

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
