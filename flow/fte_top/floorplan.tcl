# Top die size

# Place two rows of four partitions with narrow channels between the columns and the band
# between the rows. Partition origins stay on a 0.432 um grid in x and a 2.16 um grid in y, so
# that their tracks and rows line up with the top's, mirrored copies included. The outer
# partitions are flush with the core edges. The die is fixed at RTL freeze (609.876 x 449.28 um,
# from the partition's frozen outline, channels of at most 8 um and the band that the PLL's ring
# sets), and a partition that no longer fits it stops the floorplan.
set die_width_fixed 609.876
set die_height_fixed 449.28
set die_width_target 535.0
set channel_max 8.0
set channel_min 4.32
set band_target 60.0
set margin 2.16
set x_step 0.432
set y_step 2.16

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partition [$db findMaster fte_stream]
if {$partition eq "NULL"} {
  error "floorplan.tcl: the fte_stream abstract is not loaded"
}
set partition_width [expr {double([$partition getWidth]) / $micron}]
set partition_height [expr {double([$partition getHeight]) / $micron}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Columns at one pitch, the east column flush with the core's east edge
set channel [expr {($die_width_target - 2 * $margin - 4 * $partition_width) / 3}]
set channel [expr {min($channel_max, max($channel_min, $channel))}]
set pitch [snap_up [expr {$partition_width + $channel}] $x_step]
if {$pitch - $partition_width > $channel_max} {
  set pitch [expr {floor(($partition_width + $channel_max) / $x_step) * $x_step}]
}
set channel [expr {$pitch - $partition_width}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$margin + $column * $pitch}]
}
set die_width [expr {[lindex $column_x 3] + $partition_width + $margin}]

# Rows and band
set south_y [snap_up $margin $y_step]
set north_y [snap_up [expr {$south_y + $partition_height + $band_target}] $y_step]
set die_height [expr {$north_y + $partition_height + $margin}]

if {abs($die_width - $die_width_fixed) > 0.001 || abs($die_height - $die_height_fixed) > 0.001} {
  error [format "floorplan.tcl: the partitions need a %.3f x %.3f um die, against the fixed %.3f x %.3f um" \
    $die_width $die_height $die_width_fixed $die_height_fixed]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# Keep the partition origins in the database for the macro placement
odb::dbStringProperty_create $block flow_partition_columns $column_x
odb::dbStringProperty_create $block flow_partition_rows [list $north_y $south_y]
puts [format "Top die %.2f x %.2f um, partitions %.2f x %.2f um, channels %.2f um, band %.2f um" \
  $die_width $die_height $partition_width $partition_height $channel \
  [expr {$north_y - $south_y - $partition_height}]]
