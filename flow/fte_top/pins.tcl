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
set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top
puts [format "Pins: %d west, %d east, between %.2f and %.2f um" [llength $west] [llength $east] $band_bottom $band_top]
