# deliberate test bug
# One BUFx2 of the database written by the threshold-voltage ECO takes the BUFx3 of its
# flavour, a wider cell, as an ECO that resized a cell would leave it, and one routed net
# loses its wire, as a net taken up for a new route would.
read_db $::env(DAMAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    $inst swapMaster [$db findMaster BUFx3_ASAP7_75t_$vt]
    puts "[$inst getName] resized to BUFx3_ASAP7_75t_$vt"
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "wire of [$net getName] taken up"
    break
  }
}
write_db $::env(DAMAGE_OUTPUT)
