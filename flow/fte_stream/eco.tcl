# Partition ECO on the routed database

source $::env(FLOW_LIB)/eco.tcl
source $::env(FLOW_LIB)/port_clock_tree.tcl
eco_load
eco_summary before
set block [ord::get_db_block]
set snapshot [eco_snapshot]
eco_start_routing

# Port registers as sign-off counts them: the chains' ends too
set skip {clk scan_en test_mode}
set limit [expr {0.05 * 888.9}]
set registers [dict keys [port_tree_registers $block $skip]]
set port_set {}
foreach name $registers {
  dict set port_set $name 1
}

# Measure every register's clock at both corners
set clocked {}
foreach inst [$block getInsts] {
  if {[port_tree_is_register $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend clocked [$inst getName]
  }
}
foreach corner $::env(CORNERS) {
  set sum 0.0
  foreach name $clocked {
    set arrival [eco_arrival [get_pins $name/CLK] $corner]
    dict set arrivals $corner $name $arrival
    set sum [expr {$sum + $arrival}]
  }
  dict set means $corner [expr {$sum / [llength $clocked]}]
}

# Hang port registers that sit on the main tree on the nearest port leaf, and count them at that leaf's arrival
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_port_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "eco.tcl: no port tree leaf buffers"
}
foreach name $registers {
  set clock [[$block findInst $name] findITerm CLK]
  if {[string match clknet_port_leaf_* [[$clock getNet] getName]]} continue
  if {[string match port_skew_* [[$clock getNet] getName]]} continue
  lassign [[$block findInst $name] getLocation] x y
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  set sibling ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal]} {
      set sibling [[$iterm getInst] getName]
      break
    }
  }
  foreach corner $::env(CORNERS) {
    dict set arrivals $corner $name [dict get $arrivals $corner $sibling]
  }
  eco_note "port register $name moved from [[$clock getNet] getName] to [$leaf_net getName]"
  $clock disconnect
  $clock connect $leaf_net
}

# Walk the delay chain from the trunk buffer up to the root
set chain {}
set net [[[$block findInst clkbuf_port_trunk] findITerm A] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_port_delay_* [$driver getName]]} break
  lappend chain $driver
  set net [[$driver findITerm A] getNet]
}
set chain [lreverse $chain]
foreach stage $chain {
  foreach corner $::env(CORNERS) {
    dict set delays [$stage getName] $corner [expr {[eco_arrival [get_pins [$stage getName]/Y] $corner] - \
      [eco_arrival [get_pins [$stage getName]/A] $corner]}]
  }
}

# Find how many stages from the root end to bypass: the count that keeps the worst register nearest
# the mean. The first stage is slow from the root's slew, which passes on to the next stage once it is
# bypassed, so each bypassed stage saves the delay of the stage after it.
set best_count 0
set best_worst 1e9
set count_total [llength $clocked]
set count_port [llength $registers]
for {set count 0} {$count <= [llength $chain]} {incr count} {
  set worst 0.0
  foreach corner $::env(CORNERS) {
    set shift 0.0
    for {set index 1} {$index <= $count} {incr index} {
      set stage [lindex $chain [expr {min($index, [llength $chain] - 1)}]]
      set shift [expr {$shift + [dict get $delays [$stage getName] $corner]}]
    }
    set mean [expr {[dict get $means $corner] - $shift * $count_port / $count_total}]
    set early 1e9
    set late -1e9
    foreach name $registers {
      set deviation [expr {[dict get $arrivals $corner $name] - $shift - $mean}]
      set early [expr {min($early, $deviation)}]
      set late [expr {max($late, $deviation)}]
    }
    puts [format "eco: %d stages bypassed, %s: port registers %+.1f to %+.1f ps from the mean" $count $corner $early $late]
    set worst [expr {max($worst, -$early, $late)}]
  }
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_count $count
  }
}
puts [format "eco: bypass %d of %d delay stages, worst port register %.1f ps from the mean (limit %.1f)" \
  $best_count [llength $chain] $best_worst $limit]

# Bypass those stages
foreach stage [lrange $chain 0 [expr {$best_count - 1}]] {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  eco_note "delay stage [$stage getName] bypassed"
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

# Spread the remaining stages 5 um apart on a line ending at the trunk buffer. Stacked in one
# spot they made the block's worst supply drop.
set micron [$block getDbUnitsPerMicron]
set step [expr {5 * $micron}]
lassign [[$block findInst clkbuf_port_trunk] getLocation] trunk_x trunk_y
set remaining [lrange $chain $best_count end]
set index [llength $remaining]
foreach stage $remaining {
  set x [expr {$trunk_x - $index * $step}]
  incr index -1
  $stage setLocation $x $trunk_y
  eco_note "delay stage [$stage getName] moved to ([expr {double($x) / $micron}], [expr {double($trunk_y) / $micron}])"
}

# Delay the clock pins of port registers that stay early. After a clean rebuild the port
# registers spread from -61.2 to +38.0 ps about the mean at SS, wider than the 88.9 ps that
# the limit allows on both sides, so no count of bypassed stages fits; a BUFx2 in front of
# each early register's CLK pin takes it towards the mean. The target keeps
# FLOW_ECO_SKEW_GUARD ps inside the limit, since the full reroute moves the tree.
set target [expr {$limit - $::env(FLOW_ECO_SKEW_GUARD)}]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set early {}
  foreach corner $::env(CORNERS) {
    set sum 0.0
    foreach name $clocked {
      set sum [expr {$sum + [eco_arrival [get_pins $name/CLK] $corner]}]
    }
    set mean [expr {$sum / [llength $clocked]}]
    set late -1e9
    foreach name $registers {
      set deviation [expr {[eco_arrival [get_pins $name/CLK] $corner] - $mean}]
      set late [expr {max($late, $deviation)}]
      if {$deviation < -$target} {
        dict set early $name 1
      }
    }
    puts [format "eco: port skew pass %d, %s: %d registers early, latest %+.1f ps" $pass $corner \
      [llength [dict keys $early]] $late]
  }
  if {[dict size $early] == 0} break
  foreach name [dict keys $early] {
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]
    set leaf_net [$clock getNet]
    lassign [$inst getLocation] x y
    while {[$block findInst port_skew_${delayed}_] ne "NULL"} {
      incr delayed
    }
    set buffer [odb::dbInst_create $block $master port_skew_${delayed}_]
    $buffer setSourceType TIMING
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block port_skew_${delayed}_net_]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $leaf_net
    [$buffer findITerm Y] connect $local
    $clock disconnect
    $clock connect $local
    eco_note "port register $name: delay cell port_skew_${delayed}_ in front of its clock pin"
    incr delayed
  }
}
puts "eco: port register clock pins delayed, the last delay cell port_skew_[expr {$delayed - 1}]_"

# Repair hold and slew with the changed tree
eco_repair $::env(FLOW_ECO_HOLD_MARGIN) $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
eco_legalize $snapshot
set touched [eco_touched_nets $snapshot]
foreach name $touched {
  if {[string match clk* $name]} {
    eco_note "clock net $name rerouted"
  }
}
eco_summary repaired
eco_route_and_write $touched
