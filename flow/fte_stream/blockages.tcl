# Stream partition placement blockages

# Cap the cell density at both mouths of each bank channel, because every wire between the
# channel and the rest of the partition passes there. The blockages are soft, because the
# detailed placer takes a hard one with a density limit as full and rejects the taps inside.
set mouth_depth 4.32
set mouth_density 40

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Collect the banks west to east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]

# Block the mouths of the channels between banks 0 and 1 and between banks 2 and 3
foreach {west east} {0 1 2 3} {
  set west_box [[lindex $banks $west 1] getBBox]
  set east_box [[lindex $banks $east 1] getBBox]
  set left [expr {double([$west_box xMax]) / $micron}]
  set right [expr {double([$east_box xMin]) / $micron}]
  foreach edge [list [$west_box yMin] [$west_box yMax]] {
    set y [expr {double($edge) / $micron}]
    set region [list $left [expr {$y - $mouth_depth}] $right [expr {$y + $mouth_depth}]]
    set box [lmap value $region {expr {round($value * $micron)}}]
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity $mouth_density
    $blockage setSoft
    puts [format "Soft blockage at %.2f %.2f %.2f %.2f, density %d%%" {*}$region $mouth_density]
  }
}
