# =============================================================================
# clock_detour.tcl : bad clock tree input, one register behind delay cells
# =============================================================================

read_db $::env(GOOD_DB)

set db     [ord::get_db]
set block  [ord::get_db_block]
set delay  [$db findMaster sg13g2_dlygate4sd3_1]

set register ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net       [$clock_pin getNet]
lassign [$register getLocation] x y

# Four delay cells, about 1.5 ns at the slow corner, between the tree and the
# register's clock pin
$clock_pin disconnect
for {set stage 1} {$stage <= 4} {incr stage} {
  set cell [odb::dbInst_create $block $delay clock_detour_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_detour_net_$stage]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "clock of [$register getName] detoured through 4 delay cells"

write_db $::env(BAD_DB)
