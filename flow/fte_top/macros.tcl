# Top macro placement

# Partitions 0 to 3 form the north row in R0, west to east, with their pins on the south edge
# facing the band. Partitions 4 to 7 form the south row in MX, so their pins face the band too.
# The PLL sits at the band's west end, its pin face east, inside a 10 um ring.
set pll_ring 10.0
set pll_y_step 0.048

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set columns [[odb::dbStringProperty_find $block flow_partition_columns] getValue]
lassign [[odb::dbStringProperty_find $block flow_partition_rows] getValue] north_y south_y

# Place the partitions by name
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fte_stream"} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions] != 8} {
  error "macros.tcl: expected 8 fte_stream instances, found [llength $partitions]"
}
foreach name [lsort -dictionary $partitions] {
  if {![regexp {^u_stream([0-7])$} $name -> index]} {
    error "macros.tcl: unexpected partition $name"
  }
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    set y $north_y
    set orient R0
  } else {
    set y $south_y
    set orient MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts [format "Partition %s at %.3f %.3f %s" $name $x $y $orient]
}

# Centre the PLL in the band at the west end
set partition_height [expr {double([[[$block findInst u_stream0] getMaster] getHeight]) / $micron}]
set band_bottom [expr {$south_y + $partition_height}]
set band_top $north_y
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
  error "macros.tcl: u_pll is missing"
}
set pll_height [expr {double([[$pll getMaster] getHeight]) / $micron}]
set pll_x [expr {$core_left + $pll_ring}]
set pll_y [expr {round(($band_bottom + $band_top - $pll_height) / 2 / $pll_y_step) * $pll_y_step}]
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0 -exact
puts [format "PLL at %.3f %.3f R0, band %.2f to %.2f um" $pll_x $pll_y $band_bottom $band_top]
