# Top pins

# Put the PLL reference and test pins on the west edge and the fabric pins on the east edge,
# both within the band, and none north or south
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partition_height [expr {double([[[ord::get_db] findMaster fte_stream] getHeight]) / $micron}]
set rows [[odb::dbStringProperty_find $block flow_partition_rows] getValue]
lassign $rows north_y south_y
set band_bottom [expr {$south_y + $partition_height}]
set band_top $north_y

set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(ref_clk|scan_clk|test_mode|scan_en|scan_in\[|scan_out\[)} $name]} {
    lappend west $name
  } else {
    lappend east $name
  }
}
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top

# Keep the west pins off the PLL ring, half in the band's gap north of the ring and half south
# of it, so that no net but the PLL's own crosses the ring. The PLL is placed after the pins
# are constrained, at the band's centre as flow/fte_top/macros.tcl puts it.
set pll_ring 10.0
set pll_height [expr {double([[[ord::get_db] findMaster fte_pll] getHeight]) / $micron}]
set pll_y [expr {round(($band_bottom + $band_top - $pll_height) / 2 / 0.048) * 0.048}]
set ring_bottom [expr {$pll_y - $pll_ring}]
set ring_top [expr {$pll_y + $pll_height + $pll_ring}]
if {$ring_bottom - $band_bottom < 2.0 || $band_top - $ring_top < 2.0} {
  error [format "pins.tcl: the PLL ring (%.2f to %.2f um) leaves no pin room in the band (%.2f to %.2f um)" \
    $ring_bottom $ring_top $band_bottom $band_top]
}
set half [expr {([llength $west] + 1) / 2}]
set_io_pin_constraint -pin_names [lrange $west 0 [expr {$half - 1}]] -region left:$ring_top-$band_top
set_io_pin_constraint -pin_names [lrange $west $half end] -region left:$band_bottom-$ring_bottom
puts [format "Pins: %d west between %.2f and %.2f um and between %.2f and %.2f um, %d east between %.2f and %.2f um" \
  [llength $west] $band_bottom $ring_bottom $ring_top $band_top [llength $east] $band_bottom $band_top]
