# PLL supply straps

# pdngen trims the PLL's M9 straps to their vias and stops the core straps 1 um short of the
# PLL. Run each PLL VSS strap across the body and on into the core VSS straps of its slot, so
# that the shared ground is joined in metal on M9. Stretch each VDD_PLL strap over the body;
# it stays 1 um from the core VDD strap ends in its slot.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m9 [$tech findLayer M9]
set pll [$block findInst u_pll]
set body [$pll getBBox]
set overlap [expr {round(0.5 * $micron)}]

# Collect the M9 straps of a net, as {xMin yMin xMax yMax}
proc pll_m9_straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $straps
}

# Join the VSS straps over the PLL to the core straps above and below
set vss [$block findNet VSS]
set vss_straps [pll_m9_straps $vss $m9]
set vss_wire [odb::dbSWire_create $vss ROUTED]
set bridges 0
foreach strap $vss_straps {
  lassign $strap x1 y1 x2 y2
  if {$x1 < [$body xMin] || $x2 > [$body xMax] || $y1 < [$body yMin] || $y2 > [$body yMax]} continue
  set below ""
  set above ""
  foreach other $vss_straps {
    lassign $other ox1 oy1 ox2 oy2
    if {$ox1 != $x1 || $ox2 != $x2} continue
    if {$oy2 <= [$body yMin] && ($below eq "" || $oy2 > $below)} { set below $oy2 }
    if {$oy1 >= [$body yMax] && ($above eq "" || $oy1 < $above)} { set above $oy1 }
  }
  if {$below eq "" || $above eq ""} {
    error "pll_supply.tcl: the PLL VSS strap at x [expr {double($x1) / $micron}] has no core VSS strap above and below"
  }
  odb::dbSBox_create $vss_wire $m9 $x1 [expr {$below - $overlap}] $x2 [expr {$above + $overlap}] STRIPE
  incr bridges
}
if {$bridges == 0} {
  error "pll_supply.tcl: no VSS strap over the PLL"
}
puts "VSS: $bridges straps over the PLL joined to the core grid on M9"

# Stretch the VDD_PLL straps over the body
set net [$block findNet VDD_PLL]
if {$net eq "NULL"} {
  error "pll_supply.tcl: net VDD_PLL is missing"
}
set pll_wire [odb::dbSWire_create $net ROUTED]
set straps {}
foreach strap [pll_m9_straps $net $m9] {
  lassign $strap x1 y1 x2 y2
  lappend straps [odb::dbSBox_create $pll_wire $m9 $x1 [$body yMin] $x2 [$body yMax] STRIPE]
}
if {[llength $straps] == 0} {
  error "pll_supply.tcl: VDD_PLL has no M9 strap"
}

# Make each VDD_PLL strap a block pin: pdngen makes no pins of a macro grid
set bterm [$block findBTerm VDD_PLL]
if {$bterm eq "NULL"} {
  set bterm [odb::dbBTerm_create $net VDD_PLL]
}
$bterm setSigType POWER
$bterm setIoType INOUT
foreach box $straps {
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus FIRM
}
puts "VDD_PLL: [llength $straps] M9 straps over the PLL body, made block pins"

# Cut the core VDD grid out of the 10 um ring, where only the PLL's supply, the shared ground
# and the PLL's own nets may run: drop its vias there and trim its straps to the ring's edge
set ring [expr {round(10.0 * $micron)}]
set ring_left [expr {[$body xMin] - $ring}]
set ring_bottom [expr {[$body yMin] - $ring}]
set ring_right [expr {[$body xMax] + $ring}]
set ring_top [expr {[$body yMax] + $ring}]
set cut_vias 0
set cut_straps 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box xMax] <= $ring_left || [$box xMin] >= $ring_right || [$box yMax] <= $ring_bottom || [$box yMin] >= $ring_top} continue
    if {[$box isVia]} {
      odb::dbSBox_destroy $box
      incr cut_vias
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set layer [$box getTechLayer]
    set shape [$box getWireShapeType]
    set pieces {}
    if {$x1 < $ring_left} { lappend pieces [list $x1 $y1 $ring_left $y2] }
    if {$x2 > $ring_right} { lappend pieces [list $ring_right $y1 $x2 $y2] }
    set middle_left [expr {max($x1, $ring_left)}]
    set middle_right [expr {min($x2, $ring_right)}]
    if {$y1 < $ring_bottom} { lappend pieces [list $middle_left $y1 $middle_right $ring_bottom] }
    if {$y2 > $ring_top} { lappend pieces [list $middle_left $ring_top $middle_right $y2] }
    odb::dbSBox_destroy $box
    foreach piece $pieces {
      odb::dbSBox_create $swire $layer {*}$piece $shape
    }
    incr cut_straps
  }
}
puts "VDD: $cut_straps straps trimmed and $cut_vias vias removed in the PLL ring"

