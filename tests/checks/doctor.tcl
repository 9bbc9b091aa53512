# Doctored databases for the checks' self-test

proc say {message} {
  puts "doctor: $message"
  flush stdout
}

foreach name {CHECK_DOCTOR CHECK_DOCTOR_IN CHECK_DOCTOR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "doctor.tcl: $name is not set"
  }
}
set fault $::env(CHECK_DOCTOR)
read_db $::env(CHECK_DOCTOR_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Find a routed signal net that does not touch the PLL
proc foreign_net {block} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set on_pll 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq "u_pll"} {
        set on_pll 1
      }
    }
    if {!$on_pll && ([$net getWire] ne "NULL" || [llength [$net getGuides]] > 0)} {
      return $net
    }
  }
  return ""
}

switch -- $fault {
  ring {
    # Put one logic cell in the PLL ring and one on its body
    set body [[$block findInst u_pll] getBBox]
    set moved {}
    foreach inst [$block getInsts] {
      if {[llength $moved] == 2} break
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(NAND|NOR|INV|BUF)} [$master getName]]} continue
      lappend moved $inst
    }
    if {[llength $moved] < 2} {
      error "doctor.tcl: no logic cell to move"
    }
    lassign $moved ring_cell body_cell
    $ring_cell setLocation [expr {[$body xMax] + round(4 * $micron)}] [$body yMin]
    $ring_cell setPlacementStatus PLACED
    $body_cell setLocation [expr {([$body xMin] + [$body xMax]) / 2}] [expr {([$body yMin] + [$body yMax]) / 2}]
    $body_cell setPlacementStatus PLACED
    say "planted cells: [$ring_cell getName] in the ring, [$body_cell getName] on the body"

    # Route one net that is not the PLL's across the body, as a wire or as a guide
    set victim [foreign_net $block]
    set layer [[$db getTech] findLayer M4]
    set y [expr {([$body yMin] + [$body yMax]) / 2}]
    if {$victim eq ""} {
      say "the database has no routing, so no wire was planted"
    } elseif {[$victim getWire] ne "NULL"} {
      set wire [$victim getWire]
      set encoder [odb::dbWireEncoder]
      $encoder append $wire
      $encoder newPath $layer ROUTED
      $encoder addPoint [expr {[$body xMin] - round(2 * $micron)}] $y
      $encoder addPoint [expr {[$body xMax] + round(2 * $micron)}] $y
      $encoder end
      say "planted wire: [$victim getName] across the body on M4"
    } else {
      set box [odb::Rect]
      $box init [$body xMin] [expr {$y - 200}] [$body xMax] [expr {$y + 200}]
      odb::dbGuide_create $victim $layer $layer $box false
      say "planted guide: [$victim getName] across the body on M4"
    }
  }
  ring-wire -
  ring-via {
    # Add a wire segment or a via of a foreign net in the ring west of the body, clear of it
    set body [[$block findInst u_pll] getBBox]
    set victim [foreign_net $block]
    if {$victim eq "" || [$victim getWire] eq "NULL"} {
      error "doctor.tcl: the database has no routed signal net to doctor"
    }
    set tech [$db getTech]
    set x [expr {[$body xMin] - round(5 * $micron)}]
    set y [expr {([$body yMin] + [$body yMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$victim getWire]
    if {$fault eq "ring-wire"} {
      $encoder newPath [$tech findLayer M4] ROUTED
      $encoder addPoint [expr {$x - round(2 * $micron)}] $y
      $encoder addPoint [expr {$x + round(2 * $micron)}] $y
      $encoder end
      say "planted ring wire: [$victim getName] on M4 from 7 to 3 um west of the body"
    } else {
      set via [$tech findVia VIA45]
      if {$via eq "NULL"} {
        error "doctor.tcl: the technology has no via VIA45"
      }
      $encoder newPath [$tech findLayer M4] ROUTED
      $encoder addPoint $x [expr {$y + round(5 * $micron)}]
      $encoder addTechVia $via
      $encoder end
      say "planted ring via: [$victim getName] VIA45 5 um west of the body"
    }
  }
  slvt {
    # Swap 40% of the LVT logic cells to their SLVT twins
    set swapped 0
    set candidates 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
      incr candidates
      if {$candidates % 5 >= 2} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    say "planted SLVT: $swapped of $candidates LVT cells swapped"
  }
  default {
    error "doctor.tcl: unknown fault $fault"
  }
}
write_db $::env(CHECK_DOCTOR_OUT)
say "wrote $::env(CHECK_DOCTOR_OUT)"
