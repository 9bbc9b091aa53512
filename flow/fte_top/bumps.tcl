# Top bump map

# Micro-bumps over the block, in die coordinates (um). The array is a checkerboard of VDD and
# VSS at 40 um pitch with 16 um square pads, so every bump of one rail has bumps of the other
# rail on all four sides. The site over the PLL centre holds a pair instead: VDD_PLL over the
# PLL's north half and a VSS bump over its south half, 24 um apart, so that the PLL's supply
# and its ground return are fed right above its pins.
set bump_pitch 40.0
set bump_pad 16.0
set bump_columns 15
set bump_rows 11
set bump_origin {32.160 24.656}
set bump_pll_site {0 5}
set bump_pll_pair {{VDD_PLL 0.0 12.0} {VSS 0.0 -12.0}}

# The map was laid out for this die and PLL position; the power grid aligns its M9 straps to it
set bump_die {609.876 449.280}
set bump_pll_centre {32.160 224.656}

# List every bump as {name net x y}
proc top_bumps {} {
  global bump_pitch bump_columns bump_rows bump_origin bump_pll_site bump_pll_pair
  lassign $bump_origin x0 y0
  set bumps {}
  for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
      set x [expr {$x0 + $column * $bump_pitch}]
      set y [expr {$y0 + $row * $bump_pitch}]
      if {[list $column $row] eq $bump_pll_site} {
        foreach member $bump_pll_pair {
          lassign $member net dx dy
          lappend bumps [list "PLL_$net" $net [expr {$x + $dx}] [expr {$y + $dy}]]
        }
        continue
      }
      set net [expr {($column + $row) % 2 == 0 ? "VSS" : "VDD"}]
      lappend bumps [list [format "B%02d_%02d" $row $column] $net $x $y]
    }
  }
  return $bumps
}
