# PLL keep-out and supply check

set failures 0
set checks 0

proc say {message} {
  puts "pll_keepout: $message"
  flush stdout
}

proc check {name passed detail} {
  global failures checks
  incr checks
  if {$passed} {
    say "PASS $name: $detail"
  } else {
    say "FAIL $name: $detail"
    incr failures
  }
}

proc stop {message} {
  say "FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  stop "$name is not set"
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

# Targets from the specification (PLL, IR drop)
set ring_width 10.0
set pll_supply 0.7
set pll_budget_pct 2.0

# Read the database
set odb_file [setting CHECK_ODB]
set ir_source [setting CHECK_IR_SOURCE signoff]
set out [setting CHECK_OUT]
if {$ir_source ni {signoff openroad}} {
  stop "CHECK_IR_SOURCE is $ir_source, not signoff or openroad"
}
if {![file isfile $odb_file] || ![file readable $odb_file]} {
  stop "cannot read $odb_file"
}
if {[catch {read_db $odb_file} message]} {
  stop "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "fte_top"} {
  stop "$odb_file does not hold fte_top"
}
set micron [$block getDbUnitsPerMicron]
file mkdir $out
say "fte_top from $odb_file"

# Find the PLL body and its ring
set pll [$block findInst u_pll]
if {$pll eq "NULL" || [[$pll getMaster] getName] ne "fte_pll"} {
  stop "u_pll (fte_pll) is missing"
}
if {[$pll getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
  stop "u_pll is not placed"
}
set body [$pll getBBox]
lassign [list [$body xMin] [$body yMin] [$body xMax] [$body yMax]] body_left body_bottom body_right body_top
set ring [expr {round($ring_width * $micron)}]
lassign [list [expr {$body_left - $ring}] [expr {$body_bottom - $ring}] \
  [expr {$body_right + $ring}] [expr {$body_top + $ring}]] ring_left ring_bottom ring_right ring_top
say [format "PLL body %.2f %.2f %.2f %.2f um, ring to %.2f %.2f %.2f %.2f um" \
  [um $body_left] [um $body_bottom] [um $body_right] [um $body_top] \
  [um $ring_left] [um $ring_bottom] [um $ring_right] [um $ring_top]]

# Find cells in the ring or over the body
set in_ring {}
set over_body {}
foreach inst [$block getInsts] {
  if {$inst eq $pll} continue
  set box [$inst getBBox]
  if {[overlaps $box $body_left $body_bottom $body_right $body_top]} {
    lappend over_body [$inst getName]
  } elseif {[overlaps $box $ring_left $ring_bottom $ring_right $ring_top]} {
    lappend in_ring "[$inst getName] ([[$inst getMaster] getName])"
  }
}
check ring-cells [expr {[llength $in_ring] == 0}] \
  "[llength $in_ring] cells within $ring_width um of the PLL [join [lrange $in_ring 0 4] {, }]"
check body-cells [expr {[llength $over_body] == 0}] "[llength $over_body] cells over the PLL body [join [lrange $over_body 0 4] {, }]"

# Collect the PLL's own nets: those on its pins, and those joined to them through buffers
# and inverters, such as the reference from its port buffer
set pll_nets {}
set pending {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend pending $net
  }
}
if {[llength $pending] == 0} {
  stop "u_pll has no signal net"
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $pll_nets [$net getName]]} continue
  dict set pll_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND} && ![dict exists $pll_nets [$other_net getName]]} {
        lappend pending $other_net
      }
    }
  }
}
say "[dict size $pll_nets] PLL nets: [lrange [lsort [dict keys $pll_nets]] 0 5] ..."

# Collect the routing of every signal net: wires after detailed routing, else the global
# routing guides. A placed database has neither, and the routing checks cannot run.
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$wired > 0} {
  set routing wires
} elseif {$guided > 0} {
  set routing guides
} else {
  set routing none
}
say "signal routing: $wired nets with wires, $guided with guides only, read from $routing"
if {$routing eq "wires" && $guided > 0} {
  check routing-complete 0 "$guided nets have guides but no wires, so their routing is not judged"
}

# Walk the shapes of one net and call a proc with each box and its layer name
proc net_shapes {net routing command} {
  if {$routing eq "wires"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          # Judge a via by its outline, the box around all of its layers
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set via_name [expr {$via eq "NULL" ? "via" : "via [$via getName]"}]
          {*}$command [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $via_name
        } else {
          {*}$command [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]
        }
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      {*}$command [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]
    }
  }
}

# Judge wires exactly, and guides only to within one routing cell of an edge
if {$routing eq "guides"} {
  set grid [$block getGCellGrid]
  set tolerance 0
  foreach positions [list [$grid getGridX] [$grid getGridY]] {
    for {set i 1} {$i < [llength $positions]} {incr i} {
      set tolerance [expr {max($tolerance, [lindex $positions $i] - [lindex $positions [expr {$i - 1}]])}]
    }
  }
  set shrink $tolerance
  say [format "guides are judged to within %.2f um of the body and ring edges" [um $tolerance]]
} else {
  set tolerance [expr {round(0.2 * $micron)}]
  set shrink 0
}
set judged_body [list [expr {$body_left + $shrink}] [expr {$body_bottom + $shrink}] \
  [expr {$body_right - $shrink}] [expr {$body_top - $shrink}]]
set judged_ring [list [expr {$ring_left + $shrink}] [expr {$ring_bottom + $shrink}] \
  [expr {$ring_right - $shrink}] [expr {$ring_top - $shrink}]]

# Let each PLL net reach its own pins on the body's face
set pin_zones {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set box [$iterm getBBox]
  dict lappend pin_zones [$net getName] [list [expr {[$box xMin] - $tolerance}] [expr {[$box yMin] - $tolerance}] \
    [expr {[$box xMax] + $tolerance}] [expr {[$box yMax] + $tolerance}]]
}

# Note each shape that reaches the body or the ring. A PLL net may touch the body only at
# its own pins.
proc note_shape {name left bottom right top layer} {
  global judged_body judged_ring pin_zones body_hits ring_hits
  lassign $judged_body body_left body_bottom body_right body_top
  lassign $judged_ring ring_left ring_bottom ring_right ring_top
  if {$left < $body_right && $right > $body_left && $bottom < $body_top && $top > $body_bottom} {
    set part_left [expr {max($left, $body_left)}]
    set part_bottom [expr {max($bottom, $body_bottom)}]
    set part_right [expr {min($right, $body_right)}]
    set part_top [expr {min($top, $body_top)}]
    set at_pin 0
    if {[dict exists $pin_zones $name]} {
      foreach zone [dict get $pin_zones $name] {
        lassign $zone zone_left zone_bottom zone_right zone_top
        if {$part_left >= $zone_left && $part_bottom >= $zone_bottom && $part_right <= $zone_right && $part_top <= $zone_top} {
          set at_pin 1
        }
      }
    }
    if {!$at_pin} {
      dict set body_hits $name $layer 1
      return
    }
  }
  if {$left < $ring_right && $right > $ring_left && $bottom < $ring_top && $top > $ring_bottom} {
    dict set ring_hits $name $layer 1
  }
}

proc listing {hits} {
  set lines {}
  dict for {name layers} $hits {
    lappend lines "$name ([join [lsort [dict keys $layers]] {, }])"
  }
  return $lines
}

# Check signal routing over the body and through the ring
set body_hits {}
set ring_hits {}
if {$routing eq "none"} {
  check body-routing 0 "the database has no signal wires or routing guides, so routing over the body is not judged"
  check ring-routing 0 "the database has no signal wires or routing guides, so routing through the ring is not judged"
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    net_shapes $net $routing [list note_shape [$net getName]]
  }
  set foreign {}
  dict for {name layers} $ring_hits {
    if {![dict exists $pll_nets $name]} {
      dict set foreign $name $layers
    }
  }
  set body_lines [listing $body_hits]
  set foreign_lines [listing $foreign]
  check body-routing [expr {[dict size $body_hits] == 0}] \
    "[dict size $body_hits] signal nets routed over the PLL body ($routing) [join [lrange $body_lines 0 4] {, }]"
  check ring-routing [expr {[dict size $foreign] == 0}] \
    "[dict size $foreign] nets other than the PLL's cross the ring, [expr {[dict size $ring_hits] - [dict size $foreign]}] PLL nets do ($routing) [join [lrange $foreign_lines 0 4] {, }]"
}

# Check supply shapes: only VDD_PLL and VSS over the body and in the ring
set supply_body {}
set supply_ring {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set name [$net getName]
  if {$name in {VDD_PLL VSS}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer via
      if {[$box getTechLayer] ne "NULL"} {
        set layer [[$box getTechLayer] getName]
      }
      if {[overlaps $box $body_left $body_bottom $body_right $body_top]} {
        dict set supply_body $name $layer 1
      } elseif {[overlaps $box $ring_left $ring_bottom $ring_right $ring_top]} {
        dict set supply_ring $name $layer 1
      }
    }
  }
}
check body-supply [expr {[dict size $supply_body] == 0}] \
  "[dict size $supply_body] supply nets other than VDD_PLL and VSS over the PLL body [join [listing $supply_body] {, }]"
check ring-supply [expr {[dict size $supply_ring] == 0}] \
  "[dict size $supply_ring] supply nets other than VDD_PLL and VSS in the ring [join [listing $supply_ring] {, }]"

# Get the voltage files of both nets at the PLL
set budget [expr {$pll_supply * $pll_budget_pct / 100.0}]
if {$ir_source eq "signoff"} {
  set ir_dir [setting CHECK_IR_DIR]
  set vdd_file $ir_dir/VDD_PLL.voltage.csv
  set vss_file $ir_dir/VSS.voltage.csv
  say "PLL supply from the sign-off run's voltage files in $ir_dir"
} else {
  # Run the static analysis here, for a database that sign-off has not seen. The partitions'
  # current is only what their abstract's Liberty gives, so the VSS rise is an estimate.
  set vdd_file $out/VDD_PLL.voltage.csv
  set vss_file $out/VSS.voltage.csv
  say "PLL supply from analyze_power_grid in this session (estimate)"
  set platform $::env(FLOW_HOME)/platforms/asap7
  set libraries {}
  foreach vt {L SL R} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$date
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib views/pll/fte_pll_tt.lib
  lappend libraries [setting CHECK_STREAM_LIB]
  foreach library $libraries {
    if {![file readable $library]} {
      stop "cannot read $library"
    }
    read_liberty $library
  }
  set ::clock_tree_built 1
  read_sdc [setting CHECK_SDC]
  source $platform/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  estimate_parasitics -placement
  set_pdnsim_net_voltage -net VDD_PLL -voltage $pll_supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  # The oscillator's 3.5 mW is not in the PLL's Liberty.
  set_pdnsim_inst_power -inst u_pll -power 0.0035
  foreach {net file} [list VDD_PLL $vdd_file VSS $vss_file] {
    if {[catch {analyze_power_grid -net $net -voltage_file $file} message]} {
      stop "analyze_power_grid -net $net: $message"
    }
  }
}

# Read the PLL's pin voltages from one file
proc pin_voltages {file net} {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "pll-supply: cannot read $file"
  }
  set handle [open $file]
  set header [gets $handle]
  set columns [lmap column [split $header ,] {string tolower [string trim $column]}]
  set instance_column [lsearch -regexp $columns {^instance}]
  set terminal_column [lsearch -regexp $columns {^terminal}]
  set voltage_column [lsearch -regexp $columns {^voltage}]
  if {$instance_column < 0 || $terminal_column < 0 || $voltage_column < 0} {
    close $handle
    stop "pll-supply: $file has no instance, terminal and voltage columns: $header"
  }
  set found {}
  set rows 0
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    incr rows
    set fields [lmap field [split $line ,] {string trim $field}]
    if {[llength $fields] != [llength $columns] || ![string is double -strict [lindex $fields $voltage_column]]} {
      close $handle
      stop "pll-supply: $file line [expr {$rows + 1}] does not parse: $line"
    }
    if {[lindex $fields $instance_column] eq "u_pll" && [lindex $fields $terminal_column] eq $net} {
      lappend found [lindex $fields $voltage_column]
    }
  }
  close $handle
  if {[llength $found] == 0} {
    stop "pll-supply: $file has no voltage at u_pll/$net among $rows rows"
  }
  say "$file: [llength $found] nodes at u_pll/$net among $rows rows"
  return $found
}

# Add the VDD_PLL drop and the VSS rise at the PLL's pins
set vdd_lowest [tcl::mathfunc::min {*}[pin_voltages $vdd_file VDD_PLL]]
set vss_highest [tcl::mathfunc::max {*}[pin_voltages $vss_file VSS]]
set drop [expr {$pll_supply - $vdd_lowest}]
set rise $vss_highest
set total [expr {$drop + $rise}]
set summary [format "VDD_PLL drop %.2f mV + VSS rise %.2f mV = %.2f mV at the PLL pins, %.2f%% of %.2f V (budget %.1f%%, %.1f mV, %s)" \
  [expr {$drop * 1e3}] [expr {$rise * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $total / $pll_supply}] \
  $pll_supply $pll_budget_pct [expr {$budget * 1e3}] $ir_source]
check pll-supply [expr {$total <= $budget}] $summary

set handle [open $out/pll_keepout.summary.txt w]
puts $handle "database $odb_file, routing read from $routing"
puts $handle [format "ring cells %d, body cells %d, body nets %d, foreign ring nets %s, foreign supply nets over the body %d and in the ring %d" \
  [llength $in_ring] [llength $over_body] [dict size $body_hits] \
  [expr {$routing eq "none" ? "not judged" : [dict size $foreign]}] [dict size $supply_body] [dict size $supply_ring]]
puts $handle $summary
close $handle

if {$failures > 0} {
  say "FAILED, $failures of $checks checks"
  exit 1
}
say "PASSED, $checks checks"
