# Floorplan and scan check

# Run as: FLOW_CHECK_LEVEL=fte_stream FLOW_CHECK_ODB=placed.odb openroad -exit flow/check_floorplan.tcl
# The level's targets are below; MAX_ROUTING_LAYER comes from flow/LEVEL/config.mk.
set failures 0
set checks 0

proc check {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc stop {message} {
  puts "check_floorplan: FAIL $message"
  exit 1
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# Read inputs
foreach name {FLOW_CHECK_LEVEL FLOW_CHECK_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(FLOW_CHECK_LEVEL)
set config flow/$level/config.mk
if {[catch {open $config} handle]} {
  stop "cannot read $config"
}
set settings [read $handle]
close $handle
if {![regexp -line {^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> max_layer]} {
  stop "$config sets no MAX_ROUTING_LAYER"
}
if {![file readable $::env(FLOW_CHECK_ODB)]} {
  stop "cannot read $::env(FLOW_CHECK_ODB)"
}
if {[catch {read_db $::env(FLOW_CHECK_ODB)} message]} {
  stop "cannot read $::env(FLOW_CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$::env(FLOW_CHECK_ODB) does not hold $level"
}
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] == 0 || [llength [$block getRows]] == 0} {
  stop "$::env(FLOW_CHECK_ODB) has no floorplan"
}
puts "check_floorplan: $level from $::env(FLOW_CHECK_ODB)"

# Targets
set targets {
  fte_stream {
    utilization {0.53 0.66}
    aspect {1.28 1.32}
    max_layer M5
    supply_layer M5
    pin_start 65.0
    pin_layers {M3 M5}
    scan_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
      scan_en test_mode}
  }
  fte_top {
    channel_max 8.0
    band {55.0 66.0}
    pll_ring 10.0
    pll_neighbours {u_core_clk_mux u_pll_clamp}
    max_layer M7
    supply_layer M9
    west_pins {^(ref_clk|scan_clk|test_mode|scan_en|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$}
    pin_layers {M4 M6}
    scan_ports {scan_clk scan_en test_mode}
  }
}
if {![dict exists $targets $level]} {
  stop "no targets for $level"
}
set target [dict get $targets $level]

# Utilization of cells and macros, taps and fill left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  switch -- [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE { set cell_area [expr {$cell_area + $area}] }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  check utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.3f of the core (target %.2f to %.2f)" $utilization $low $high]
}

# Core shape
if {[dict exists $target aspect]} {
  set aspect [expr {double([$core dy]) / [$core dx]}]
  lassign [dict get $target aspect] low high
  check core-aspect [expr {$aspect >= $low && $aspect <= $high}] \
    [format "height/width %.3f, core %.2f x %.2f um" $aspect [um [$core dx]] [um [$core dy]]]
}

# Macros inside the core, on the grid, fixed, not overlapping
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set grid [expr {int(round([$tech getManufacturingGrid]))}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {$grid <= 1 || ([$box xMin] % $grid == 0 && [$box yMin] % $grid == 0)}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check macro-legal [expr {$inside && $on_grid && $fixed}] \
    [format "%s (%s) at %.3f %.3f %s, %s" $name [[$inst getMaster] getName] [um [$box xMin]] \
      [um [$box yMin]] [$inst getOrient] [$inst getPlacementStatus]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      check macro-overlap 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Macro spacing from the core edge: flush or 14 um and more, so that every row gets taps. The
# PLL is held to its ring instead.
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fte_pll"} continue
  set box [$inst getBBox]
  set gaps [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  set bad {}
  foreach {side gap} $gaps {
    if {$gap != 0 && [um $gap] < 14.0} {
      lappend bad [format "%s %.2f um" $side [um $gap]]
    }
  }
  check macro-edge [expr {[llength $bad] == 0}] "[$inst getName] [expr {[llength $bad] ? [join $bad {, }] : {flush or 14 um and more}}]"
}

# Level-specific placement targets
if {$level eq "fte_stream"} {
  set banks {}
  set rams {}
  foreach inst $macros {
    switch -- [[$inst getMaster] getName] {
      fakeram_256x128 { lappend banks [list [[$inst getBBox] xMin] $inst] }
      fakeram_256x64 { lappend rams $inst }
    }
  }
  check macro-count [expr {[llength $banks] == 4 && [llength $rams] == 1}] \
    "[llength $banks] accumulator banks, [llength $rams] sample SRAM"
  set banks [lsort -integer -index 0 $banks]

  # Face-to-face pairs, pins east then west
  set orients {}
  foreach entry $banks {
    set inst [lindex $entry 1]
    lappend orients [$inst getOrient]
    set south [um [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
    check bank-south [expr {$south >= 14.0}] [format "%s stands %.2f um above the south edge" [$inst getName] $south]
  }
  check bank-pairs [expr {$orients eq {MY R0 MY R0}}] "orientations west to east: $orients (target MY R0 MY R0)"
  foreach {west east} {0 1 2 3} {
    if {[llength $banks] < 4} break
    set west_box [[lindex $banks $west 1] getBBox]
    set east_box [[lindex $banks $east 1] getBBox]
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    check bank-channel [expr {$channel >= 14.0}] [format "channel between banks %d and %d is %.2f um" $west $east $channel]
  }

  # Sample SRAM flush with the north edge
  foreach inst $rams {
    set north [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    check sample-ram-north [expr {$north == 0}] [format "%s is %.2f um below the north edge" [$inst getName] $north]
  }
}

# Pins: edge, range and layer. The partition's pins sit on its south edge from pin_start to the
# east end; the top's sit on the west and east edges within the band.
proc pin_problem {name box} {
  global level target die band_low band_high
  set layer [[$box getTechLayer] getName]
  if {$layer ni [dict get $target pin_layers]} {
    return "on $layer"
  }
  if {$level eq "fte_stream"} {
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$box yMin] != [$die yMin]} {
      return "not on the south edge"
    }
    if {$x < [dict get $target pin_start]} {
      return [format "at %.2f um, west of %.1f um" $x [dict get $target pin_start]]
    }
    return ""
  }
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp [dict get $target west_pins] $name]} {
    if {[$box xMin] != [$die xMin]} {
      return "not on the west edge"
    }
  } elseif {[$box xMax] != [$die xMax]} {
    return "not on the east edge"
  }
  if {$y < $band_low || $y > $band_high} {
    return [format "at %.2f um, outside the band %.2f to %.2f um" $y $band_low $band_high]
  }
  return ""
}

# Find the band between the partition rows
set band_low 0.0
set band_high 0.0
if {$level eq "fte_top"} {
  set south_top ""
  set north_bottom ""
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fte_stream"} continue
    set box [$inst getBBox]
    if {[[$inst getBBox] yMin] > [$core yMin] + ([$core dy] / 2)} {
      if {$north_bottom eq "" || [$box yMin] < $north_bottom} { set north_bottom [$box yMin] }
    } elseif {$south_top eq "" || [$box yMax] > $south_top} {
      set south_top [$box yMax]
    }
  }
  if {$south_top eq "" || $north_bottom eq ""} {
    stop "no partition rows found"
  }
  set band_low [um $south_top]
  set band_high [um $north_bottom]
}

if {$level eq "fte_top"} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fte_stream" && [regexp {^u_stream([0-7])$} [$inst getName] -> index]} {
      dict set partitions $index $inst
    }
  }
  check partition-count [expr {[dict size $partitions] == 8}] "[dict size $partitions] of u_stream0 to u_stream7"

  # Rows, orientations and columns
  set bad {}
  for {set index 0} {$index < 8 && [dict size $partitions] == 8} {incr index} {
    set inst [dict get $partitions $index]
    set box [$inst getBBox]
    set row [expr {$index < 4 ? "north" : "south"}]
    set orient [expr {$index < 4 ? "R0" : "MX"}]
    set reference [dict get $partitions [expr {$index % 4}]]
    set row_reference [dict get $partitions [expr {$index < 4 ? 0 : 4}]]
    if {[$inst getOrient] ne $orient} {
      lappend bad "[$inst getName] is [$inst getOrient], not $orient"
    }
    if {[$box yMin] != [[$row_reference getBBox] yMin]} {
      lappend bad "[$inst getName] is off the $row row"
    }
    if {[$box xMin] != [[$reference getBBox] xMin]} {
      lappend bad "[$inst getName] is off the column of [$reference getName]"
    }
    if {$index % 4 > 0} {
      set west [[dict get $partitions [expr {$index - 1}]] getBBox]
      set channel [um [expr {[$box xMin] - [$west xMax]}]]
      check channel [expr {$channel >= 0 && $channel <= [dict get $target channel_max]}] \
        [format "%.2f um west of %s (at most %.1f um)" $channel [$inst getName] [dict get $target channel_max]]
    }
  }
  if {[dict size $partitions] == 8} {
    set north [[dict get $partitions 0] getBBox]
    set south [[dict get $partitions 4] getBBox]
    if {[$north yMin] <= [$south yMax]} {
      lappend bad "u_stream0 to u_stream3 are not north of u_stream4 to u_stream7"
    }
    check partition-rows [expr {[llength $bad] == 0}] \
      [expr {[llength $bad] ? [join $bad {; }] : "north row R0 and south row MX, west to east, in columns"}]
    set band [um [expr {[$north yMin] - [$south yMax]}]]
    lassign [dict get $target band] low high
    check band [expr {$band >= $low && $band <= $high}] [format "%.2f um between the rows (target %.0f to %.0f)" $band $low $high]
  }

  # PLL at the band's west end, pins east
  set pll [$block findInst u_pll]
  if {$pll eq "NULL"} {
    check pll 0 "u_pll is missing"
  } else {
    set body [$pll getBBox]
    set ring [expr {round([dict get $target pll_ring] * $micron)}]
    set west_gap [um [expr {[$body xMin] - [$core xMin]}]]
    set in_band [expr {$band_low <= [um [$body yMin]] - [dict get $target pll_ring] && \
      [um [$body yMax]] + [dict get $target pll_ring] <= $band_high}]
    check pll [expr {[$pll getOrient] eq "R0" && $in_band && $west_gap <= [dict get $target pll_ring] + 1.0}] \
      [format "u_pll %s at %.2f %.2f, %.2f um from the west core edge, ring inside the band: %s" [$pll getOrient] \
        [um [$body xMin]] [um [$body yMin]] $west_gap [expr {$in_band ? "yes" : "no"}]]

    # Ring free of cells and blocked for placement
    set ring_box [list [expr {[$body xMin] - $ring}] [expr {[$body yMin] - $ring}] \
      [expr {[$body xMax] + $ring}] [expr {[$body yMax] + $ring}]]
    lassign $ring_box ring_left ring_bottom ring_right ring_top
    set inside {}
    foreach inst [$block getInsts] {
      if {$inst eq $pll} continue
      set box [$inst getBBox]
      if {[$box xMin] < $ring_right && [$box xMax] > $ring_left && [$box yMin] < $ring_top && [$box yMax] > $ring_bottom} {
        lappend inside [$inst getName]
      }
    }
    check pll-ring-cells [expr {[llength $inside] == 0}] \
      "[llength $inside] cells within [dict get $target pll_ring] um of the PLL [lrange $inside 0 4]"
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
      if {[$box xMin] <= max($ring_left, [$core xMin]) && [$box yMin] <= $ring_bottom && \
          [$box xMax] >= $ring_right && [$box yMax] >= $ring_top} {
        set covered 1
      }
    }
    check pll-ring-blockage $covered "a placement blockage covers the ring"

    # Routing blockage over the body on every signal layer
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] == [$body xMin] && [$box yMin] == [$body yMin] && \
          [$box xMax] == [$body xMax] && [$box yMax] == [$body yMax]} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $blocked} {
        lappend missing $layer
      }
    }
    check pll-routing-blockage [expr {[llength $missing] == 0}] \
      [expr {[llength $missing] ? "no obstruction over the body on $missing" : "body obstructed on M1 to M7"}]

    # Clock mux and clamp just outside the ring
    set far {}
    set count 0
    set pattern "^([join [dict get $target pll_neighbours] |])\[./\]"
    foreach inst [$block getInsts] {
      if {![regexp $pattern [$inst getName]]} continue

      # Skip buffers that repair added under the module's name
      if {[regexp {[./](place|rebuffer|split|clone|wire|max_cap|hold)[^./]*$} [$inst getName]]} continue
      incr count
      set box [$inst getBBox]
      set dx [expr {max(0, max($ring_left - [$box xMax], [$box xMin] - $ring_right))}]
      set dy [expr {max(0, max($ring_bottom - [$box yMax], [$box yMin] - $ring_top))}]
      set distance [um [expr {max($dx, $dy)}]]
      if {$distance > 12.0} {
        lappend far [format "%s %.1f um" [$inst getName] $distance]
      }
    }
    check pll-neighbours [expr {$count > 0 && [llength $far] == 0}] \
      "$count cells of [join [dict get $target pll_neighbours] { and }], [llength $far] more than 12 um from the ring [lrange $far 0 3]"
  }
}

set pin_bad 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set placed 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      set problem [pin_problem [$bterm getName] $box]
      if {$problem ne ""} {
        incr pin_bad
        if {$pin_bad <= 10} {
          puts "  pin [$bterm getName] $problem"
        }
      }
    }
  }
  if {!$placed} {
    incr pin_bad
    if {$pin_bad <= 10} {
      puts "  pin [$bterm getName] is not placed"
    }
  }
}
if {$level eq "fte_stream"} {
  set where "on the south edge from [dict get $target pin_start] um"
} else {
  set where [format "on the west and east edges within the band %.2f to %.2f um" $band_low $band_high]
}
check pins [expr {$pin_count > 0 && $pin_bad == 0}] \
  "$pin_count signal pins, $pin_bad not $where on [join [dict get $target pin_layers] { or }]"

# Scan ports and flops
set scan_ports [dict get $target scan_ports]
if {$level eq "fte_top"} {
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set missing {}
foreach port $scan_ports {
  if {[$block findBTerm $port] eq "NULL"} {
    lappend missing $port
  }
}
check scan-ports [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing: $missing" : "[llength $scan_ports] ports present"}]
set plain 0
set scan 0
set scan_enable_bad 0
set scan_port [$block findBTerm scan_en]
set scan_enable_nets {}

# Collect scan_en and every net that a buffer tree drives from it
if {$scan_port ne "NULL" && [$scan_port getNet] ne "NULL"} {
  set pending [list [$scan_port getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $scan_enable_nets $net]} continue
    dict set scan_enable_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQ* $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $scan_enable_nets $net]} {
      incr scan_enable_bad
    }
  }
}
check scan-flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"
check scan-enable [expr {$scan_enable_bad == 0}] "$scan_enable_bad scan flops with SE not driven from scan_en"

# Routing layers: the setting, the pins and the supply grid
set max_target [dict get $target max_layer]
check max-routing-layer [expr {$max_layer eq $max_target}] "MAX_ROUTING_LAYER $max_layer in $config (target $max_target)"
set top_level [[$tech findLayer $max_target] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
check pin-layers [expr {$high == 0}] "$high pin shapes above $max_target"
set supply_target [dict get $target supply_layer]
set supply_level [[$tech findLayer $supply_target] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        incr high
      }
    }
  }
}
check supply-layers [expr {$high == 0}] "$high supply shapes above $supply_target"

if {$failures > 0} {
  puts "check_floorplan: FAILED, $failures of $checks checks"
  exit 1
}
puts "check_floorplan: PASSED, $checks checks"
