# Layout outline dump for the README picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_TXT) w]

# write die, core, instances and blockages in microns
proc box_line {kind name box} {
  global micron out
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}

box_line die - [$block getDieArea]
box_line core - [$block getCoreArea]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    continue
  }
  if {[$master isBlock]} {
    box_line macro [$master getName] [$inst getBBox]
  } elseif {[$master getType] eq "CORE"} {
    box_line cell - [$inst getBBox]
  }
}

foreach blockage [$block getBlockages] {
  box_line blockage - [$blockage getBBox]
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    box_line pin [$bterm getName] [$pin getBBox]
  }
}
close $out
