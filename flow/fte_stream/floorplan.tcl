# Stream partition core size

# Size the core from the netlist before initialize_floorplan reads DIE_AREA and CORE_AREA.
# Every DFFHQN flop is counted at the size of the scan flop that replaces it after the floorplan.
set utilization 0.56
set aspect_ratio 1.3
set margin 2.16
set row_height 0.27
set site_width 0.054

# Keep the core a multiple of 2.16 um tall, so that macros flush with its north edge stay on M4 tracks
set height_step 2.16

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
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

# Derive a portrait core at the target utilization
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect_ratio)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($width * $aspect_ratio / $height_step) * $height_step}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Core size: cells %.1f um2 (scan flops counted), macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $width $height [expr {($cell_area + $macro_area) / ($width * $height)}]]
