# Stream partition macro placement

# The four accumulator banks stand in two face-to-face pairs above the south strip: bank 0 (MY,
# pins east) faces bank 1 (R0, pins west) across the west channel, and bank 2 faces bank 3 across
# the east channel. Banks 1 and 2 stand back to back in the middle. The sample SRAM sits in the
# north-west corner with its pins east, towards the correlator.
set south_strip 15.12

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set core_middle [expr {round(($core_left + $core_right) / 2 * $micron) / double($micron)}]

# Find macros by master
set banks {}
set sample_rams {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks [$inst getName] }
    fakeram_256x64 { lappend sample_rams [$inst getName] }
  }
}
if {[llength $banks] != 4 || [llength $sample_rams] != 1} {
  error "macros.tcl: expected 4 fakeram_256x128 and 1 fakeram_256x64, found [llength $banks] and [llength $sample_rams]"
}

# Order the banks by the number in their instance path, u_bank0 to u_bank3
set ordered {}
foreach name $banks {
  if {![regexp {u_bank([0-9]+)[./]} $name -> index]} {
    error "macros.tcl: no bank number in $name"
  }
  lappend ordered [list $index $name]
}
set banks [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]

set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $micron}]
set ram_master [[$block findInst [lindex $sample_rams 0]] getMaster]
set ram_height [expr {double([$ram_master getHeight]) / $micron}]

# Place the banks
set bank_y [expr {$core_bottom + $south_strip}]
set bank_x [list $core_left [expr {$core_middle - $bank_width}] $core_middle [expr {$core_right - $bank_width}]]
set bank_orient {MY R0 MY R0}
foreach name $banks x $bank_x orient $bank_orient {
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orient -exact
  puts [format "Macro %s at %.3f %.3f %s" $name $x $bank_y $orient]
}

# Place the sample SRAM flush with the north and west edges
set ram_name [lindex $sample_rams 0]
set ram_y [expr {$core_top - $ram_height}]
place_macro -macro_name $ram_name -location [list $core_left $ram_y] -orientation MY -exact
puts [format "Macro %s at %.3f %.3f MY" $ram_name $core_left $ram_y]
