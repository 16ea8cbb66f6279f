source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage scan_swap

# APP READ BAND
# The APP read register feeds only the forward rotator. In a band under the halo of the APP and flip row it takes
# the read data straight down from the macros, and its long east-west wires to the rotator run below the row on
# M2, M4 and M6 rather than over the macros on M6 alone. The placer keeps every other cell out of a region, so
# the band is no taller than the registers need.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] && ([string match $app_pattern $name] || [string match $flip_pattern $name])} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_top [expr {[$core yMin] + ($row_bottom - round($macro_halo * $dbu) - [$core yMin]) / $row_height * $row_height}]
set band_bottom [expr {$band_top - $read_band_rows * $row_height}]
set band [odb::dbRegion_create $block app_read_band]
odb::dbBox_create $band [$core xMin] $band_bottom [$core xMax] $band_top
set band_group [odb::dbGroup_create $band app_read_band]
set band_area 0.0
foreach inst [$block getInsts] {
  if {![regexp $read_register_pattern [string map {\\ {}} [$inst getName]]]} continue
  $band_group addInst $inst
  set master [$inst getMaster]
  set band_area [expr {$band_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {![llength [$band_group getInsts]]} { error "no register matches $read_register_pattern" }
puts [format "PLACEMENT APP read band y %.2f to %.2f um, %d registers of %.1f um2, %.1f%% of the band" \
  [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] [llength [$band_group getInsts]] $band_area \
  [expr {100 * $band_area * $dbu * $dbu / double([$core dx]) / ($band_top - $band_bottom)}]]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_summary

save_stage place
