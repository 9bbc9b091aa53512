# Supply trim at the partition edges

# A partition's signal pins lie on M5 at its edge, and a pin in line with a core M5 strap could
# only be reached past the strap's end and its via to M6, which the router shorted in 27
# places without converging. Drop the core grid's M5 wires and vias in the 1 um around each
# partition, where nothing but pin access needs the metal.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clearance [expr {round(1.0 * $micron)}]
set layer [[[ord::get_db] getTech] findLayer M5]

set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fte_stream"} continue
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $zones] != 8} {
  error "route_prepare.tcl: found [llength $zones] partitions, not 8"
}

set vias 0
set wires 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
      } elseif {[$box getTechLayer] ne $layer} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set spans [list [list $y1 $y2]]
      set hit 0
      foreach zone $zones {
        lassign $zone left bottom right top inner_left inner_bottom inner_right inner_top
        if {$x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} continue
        # Leave the vias over the partition that join its own supply pins
        if {$x1 >= $inner_left && $x2 <= $inner_right && $y1 >= $inner_bottom && $y2 <= $inner_top} continue
        set hit 1
        set kept {}
        foreach span $spans {
          lassign $span low high
          if {$low < $bottom} { lappend kept [list $low [expr {min($high, $bottom)}]] }
          if {$high > $top} { lappend kept [list [expr {max($low, $top)}] $high] }
        }
        set spans $kept
      }
      if {!$hit} continue
      if {[$box isVia]} {
        odb::dbSBox_destroy $box
        incr vias
        continue
      }

      # Keep the strap outside the zones; core straps run across their edges
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach span $spans {
        odb::dbSBox_create $swire $layer $x1 [lindex $span 0] $x2 [lindex $span 1] $shape
      }
      incr wires
    }
  }
}
puts "route_prepare: $wires M5 supply wires trimmed and $vias vias removed within 1 um of the partitions"
