read_db $::env(IN_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]

# in_valid moves to the north edge, on M5
set bterm [$block findBTerm in_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {[$die xMin] + 12}]
odb::dbBox_create $bpin [[$db getTech] findLayer M5] $x [expr {[$die yMax] - 200}] [expr {$x + 24}] [$die yMax]
$bpin setPlacementStatus PLACED

# one scan flop goes back to its plain twin
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    break
  }
}
set name [$inst getName]
set nets {}
foreach pin {CLK D QN} {
  dict set nets $pin [[$inst findITerm $pin] getNet]
}
odb::dbInst_destroy $inst
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_$vt] $name]
dict for {pin net} $nets {
  [$plain findITerm $pin] connect $net
}

write_db $::env(OUT_ODB)
