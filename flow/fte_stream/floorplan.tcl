# Stream partition outline

# The outline is fixed at RTL freeze: a 1.3:1 portrait core at 56% starting utilization of the
# frozen netlist with its five SRAMs, every DFFHQN flop counted at the size of the scan flop that
# replaces it after the floorplan. The core is 2,662 sites wide and 87 times 2.16 um tall, so that
# macros flush with its north edge stay on M4 tracks. A closure change cannot grow it.
set margin 2.16
set width 143.748
set height 187.92
set scan_master_name SDFHx1_ASAP7_75t_L

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set scan_master [$db findMaster $scan_master_name]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight]}]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQNx*_ASAP7_75t_* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area / $micron / $micron}]
set macro_area [expr {$macro_area / $micron / $micron}]

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Core size: cells %.1f um2 (scan flops counted), macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $width $height [expr {($cell_area + $macro_area) / ($width * $height)}]]
