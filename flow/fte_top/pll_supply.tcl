# PLL supply pins

# The PLL's own M9 straps are a macro grid, which pdngen does not make block pins. Make each
# VDD_PLL strap a pin, so that the net has its own bumps.
set block [ord::get_db_block]
set net [$block findNet VDD_PLL]
if {$net eq "NULL"} {
  error "pll_supply.tcl: net VDD_PLL is missing"
}
set bterm [$block findBTerm VDD_PLL]
if {$bterm eq "NULL"} {
  set bterm [odb::dbBTerm_create $net VDD_PLL]
}
$bterm setSigType POWER
$bterm setIoType INOUT
set straps 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M9"} continue
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr straps
  }
}
if {$straps == 0} {
  error "pll_supply.tcl: VDD_PLL has no M9 strap"
}
puts "VDD_PLL: $straps M9 straps made block pins"
