# Copy of a placed partition with one bank moved off the west edge

read_db $::env(FLOW_SELFTEST_IN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Move the westmost bank 5 um east, so it is neither flush nor 14 um from the edge
set westmost ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {$westmost eq "" || [[$inst getBBox] xMin] < [[$westmost getBBox] xMin]} {
    set westmost $inst
  }
}
# Unlock it first, since the macro placer leaves the banks LOCKED
$westmost setPlacementStatus PLACED
lassign [$westmost getLocation] x y
$westmost setLocation [expr {$x + 5 * $micron}] $y
puts "Moved [$westmost getName] 5 um east"
write_db $::env(FLOW_SELFTEST_OUT)
