# Top keep-outs

# Keep the ring around the PLL free of cells: cut the rows there and block placement. Block
# routing over the PLL body, and in the ring on every layer but the horizontal ones of its
# east side, where the PLL's own nets reach its pin face. No other net can then cross the ring.
set pll_ring 10.0
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set pin_side_layers {M2 M4 M6}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set pll [$block findInst u_pll]
set body [$pll getBBox]
set ring [expr {round($pll_ring * $micron)}]
set ring_box [list [expr {[$body xMin] - $ring}] [expr {[$body yMin] - $ring}] \
  [expr {[$body xMax] + $ring}] [expr {[$body yMax] + $ring}]]
lassign $ring_box ring_left ring_bottom ring_right ring_top

# Cut the rows that cross the ring
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ring_bottom || [$box yMin] >= $ring_top} continue
  if {[$box xMax] <= $ring_left || [$box xMin] >= $ring_right} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set left_sites [expr {($ring_left - [$box xMin]) / $site_width}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient $direction $left_sites $site_width
  }
  set right_start [expr {[$box xMin] + int(ceil(double($ring_right - [$box xMin]) / $site_width)) * $site_width}]
  set right_sites [expr {([$box xMax] - $right_start) / $site_width}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start [$box yMin] $orient $direction $right_sites $site_width
  }
  odb::dbRow_destroy $row
  incr cut
}
create_blockage -region [lmap value $ring_box {expr {double($value) / $micron}}]
puts [format "PLL ring %.2f %.2f %.2f %.2f um: %d rows cut, placement blocked" \
  {*}[lmap value $ring_box {expr {double($value) / $micron}}] $cut]

# Block routing over the PLL body
foreach name $routing_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] [$body xMin] [$body yMin] [$body xMax] [$body yMax]
}
puts "PLL body blocked on $routing_layers"

# Block the ring's west, north and south sides on every layer, and its east side on all but
# the pin face's horizontal layers
foreach name $routing_layers {
  set layer [$tech findLayer $name]
  odb::dbObstruction_create $block $layer $ring_left $ring_bottom [$body xMin] $ring_top
  odb::dbObstruction_create $block $layer [$body xMin] $ring_bottom $ring_right [$body yMin]
  odb::dbObstruction_create $block $layer [$body xMin] [$body yMax] $ring_right $ring_top
  if {$name ni $pin_side_layers} {
    odb::dbObstruction_create $block $layer [$body xMax] [$body yMin] $ring_right [$body yMax]
  }
}
puts "PLL ring blocked on $routing_layers, its east side open on $pin_side_layers"

# Keep the core clock mux and the PLL clamp in a fence just east of the ring, beside the PLL pins
set fence_width 8.64
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_core_clk_mux|u_pll_clamp)[./]} [$inst getName]]} {
    lappend members $inst
  }
}
if {[llength $members] == 0} {
  error "blockages.tcl: no cells of u_core_clk_mux or u_pll_clamp found"
}
set region [odb::dbRegion_create $block pll_side]
$region setRegionType EXCLUSIVE
set fence_right [expr {$ring_right + round($fence_width * $micron)}]
odb::dbBox_create $region $ring_right [$body yMin] $fence_right [$body yMax]
foreach inst $members {
  $region addInst $inst
}
puts [format "Fence %.2f %.2f %.2f %.2f um holds %d cells of the clock mux and the PLL clamp" \
  [expr {double($ring_right) / $micron}] [expr {double([$body yMin]) / $micron}] \
  [expr {double($fence_right) / $micron}] [expr {double([$body yMax]) / $micron}] [llength $members]]
