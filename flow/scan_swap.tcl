source $::env(FLOW_ROOT)/flow/settings.tcl
open_stage pdn

# SCAN FLOPS
# The kit's scan flop SDFHx1/x2 has the pins of DFFHQNx1/x2 plus SE and SI, so each flop is rebuilt under its own
# name with the same nets. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([12])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
puts "SCAN swapped $swapped flops to SDFH, $plain flops left without a scan twin"
if {$plain} { error "$plain flops have no scan twin" }

save_stage scan_swap
