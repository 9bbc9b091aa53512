# Bump feed points for the IR check

foreach name {FLOW_SOURCES_ODB FLOW_SOURCES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_sources.tcl: $name is not set"
  }
}
if {![file exists $::env(FLOW_SOURCES_ODB)]} {
  error "power_sources.tcl: $::env(FLOW_SOURCES_ODB) is missing"
}
source [file join [file dirname [info script]] bumps.tcl]
read_db $::env(FLOW_SOURCES_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Collect the M9 straps of each supply net
foreach net_name {VDD VSS VDD_PLL} {
  set straps($net_name) {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "power_sources.tcl: net $net_name is missing"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net_name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $micron}}]
    }
  }
}

# Put feed points every 3.2 um along each strap of the bump's net that runs under its pad,
# as the pad's contact covers the strap, keeping 0.5 um from a strap end. A single point at
# the pad centre crowds the bump's current into one strap square of the thin M9.
set half [expr {$bump_pad / 2}]
set point_step 3.2
foreach net_name {VDD VSS VDD_PLL} {
  set points($net_name) {}
  set count($net_name) 0
}
foreach bump [top_bumps] {
  lassign $bump name net_name x y
  set found 0
  set seen {}
  foreach strap $straps($net_name) {
    lassign $strap x1 y1 x2 y2
    if {$x1 < $x - $half || $x2 > $x + $half} continue
    if {$y2 < $y - $half + 0.5 || $y1 > $y + $half - 0.5} continue
    set point_x [expr {($x1 + $x2) / 2}]
    if {$point_x in $seen} continue
    for {set step -2} {$step <= 2} {incr step} {
      set point_y [expr {$y + $step * $point_step}]
      if {$point_y < $y1 + 0.5 || $point_y > $y2 - 0.5} continue
      lappend points($net_name) [format {["M9", %.3f, %.3f]} $point_x $point_y]
      incr found
    }
    lappend seen $point_x
  }
  if {$found == 0} {
    error "power_sources.tcl: bump $name ($net_name) at $x $y has no $net_name strap under its pad"
  }
  incr count($net_name)
}

# Write the entries of the power table
set handle [open $::env(FLOW_SOURCES_OUT) w]
puts $handle "# Feed points of the bump map in flow/fte_top/bumps.tcl ($bump_pitch um pitch, $bump_pad um pads),\n# written by flow/fte_top/power_sources.tcl (make top-power-sources) from the routed grid"
foreach net_name {VDD VSS VDD_PLL} {
  puts $handle "sources.$net_name = \["
  puts $handle "  [join $points($net_name) ",\n  "],"
  puts $handle "\]"
  puts [format "power_sources: %s %d bumps, %d feed points" $net_name $count($net_name) [llength $points($net_name)]]
}
close $handle
puts "power_sources: $::env(FLOW_SOURCES_OUT)"
