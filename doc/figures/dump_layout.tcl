# Layout outline dump for the README picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_TXT) w]

# write die, core, instances and blockages in microns
proc box_line {kind name box {orient ""}} {
  global micron out
  puts $out [string trimright [format "%s %s %.3f %.3f %.3f %.3f %s" $kind $name \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}] $orient]]
}

box_line die - [$block getDieArea]
box_line core - [$block getCoreArea]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    continue
  }
  if {[$master isBlock]} {
    box_line macro [$master getName] [$inst getBBox] [$inst getOrient]
  } elseif {[$master getType] eq "CORE"} {
    box_line cell - [$inst getBBox]
  }
}

foreach blockage [$block getBlockages] {
  box_line blockage - [$blockage getBBox]
}

# the routing keep-out ring (its obstructions on M1; the other layers repeat them)
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    box_line ring - $box
  }
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    box_line pin [$bterm getName] [$pin getBBox]
  }
}
close $out
