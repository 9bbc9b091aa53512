# Scan chain stitching

set scan_latch_master_name DLLx1_ASAP7_75t_L
set scan_buffer_master_name BUFx2_ASAP7_75t_L

set db [ord::get_db]
set block [ord::get_db_block]
set level [$block getName]
set ::scan_micron [$block getDbUnitsPerMicron]
set ::scan_core [$block getCoreArea]
set scan_latch_master [$db findMaster $scan_latch_master_name]
set scan_buffer_master [$db findMaster $scan_buffer_master_name]
if {$scan_latch_master eq "NULL" || $scan_buffer_master eq "NULL"} {
  error "scan_stitch.tcl: $scan_latch_master_name or $scan_buffer_master_name is not loaded"
}
if {![info exists ::env(REPORTS_DIR)]} {
  error "scan_stitch.tcl: REPORTS_DIR is not set"
}

# Trace a clock net back through buffers, inverters and clock gates to its root
proc scan_clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "cell [$inst getName]"
    }
    if {$net eq "NULL"} {
      return "undriven [$inst getName]"
    }
  }
}

# Centre of a pin, in database units
proc scan_pin_xy {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a new cell near a point, inside the core; detailed placement legalizes it
proc scan_place {inst x y} {
  set core $::scan_core
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Report whether a net drives nothing
proc scan_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

# Remove the buffers and ties that drove an old scan output, back to a partition pin
proc scan_drop_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      $iterm disconnect
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set previous [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$previous ne "NULL" && [scan_unloaded $previous]} {
        scan_drop_driver $previous
        if {[llength [$previous getITerms]] == 0} {
          odb::dbNet_destroy $previous
        }
      }
    } elseif {[string match TIE* $master_name]} {
      odb::dbInst_destroy $inst
    } else {
      error "scan_stitch.tcl: [$inst getName] ($master_name) drives scan net [$net getName]"
    }
    return
  }
}

# Remove the buffers that an old scan input drove, up to partition pins
proc scan_drop_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match SDF* $master_name]} {
      $iterm disconnect
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set next [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$next ne "NULL"} {
        scan_drop_loads $next
        if {[llength [$next getITerms]] == 0 && [llength [$next getBTerms]] == 0} {
          odb::dbNet_destroy $next
        }
      }
    } else {
      error "scan_stitch.tcl: [$inst getName] ($master_name) is driven by scan net [$net getName]"
    }
  }
}

# Order units in two columns: north along the one nearer the entry, south along the other
proc scan_snake {units entry_x} {
  set micron $::scan_micron
  if {[llength $units] == 0} {
    return {}
  }
  set units [lsort -integer -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set west [lrange $units 0 [expr {$half - 1}]]
  set east [lrange $units $half end]
  set middle [lindex $units $half 1]
  if {$entry_x > $middle} {
    set columns [list $east $west]
  } else {
    set columns [list $west $east]
  }

  set order {}
  set direction increasing
  foreach column $columns {
    if {[llength $column] == 0} {
      set direction decreasing
      continue
    }
    set y_values [lsort -integer [lmap unit $column {lindex $unit 2}]]
    set y_min [lindex $y_values 0]
    set span [expr {[lindex $y_values end] - $y_min}]
    # Bands of about eight units, at least two rows tall
    set band [expr {max(int(0.54 * $micron), $span * 8 / [llength $column])}]
    set keyed {}
    foreach unit $column {
      lassign $unit id x y
      set index [expr {($y - $y_min) / $band}]
      set sweep [expr {$direction eq "increasing" ? $index : -$index}]
      set across [expr {$sweep % 2 == 0 ? $x : -$x}]
      lappend keyed [list $sweep $across $id]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend order {*}[lmap entry $keyed {lindex $entry 2}]
    set direction decreasing
  }
  return $order
}

# Split units sorted by x into groups of nearly equal length
proc scan_split {units lengths count} {
  set total 0
  foreach unit $units {
    incr total [dict get $lengths [lindex $unit 0]]
  }
  set groups {}
  set group {}
  set sum 0
  set index 1
  foreach unit [lsort -integer -index 1 $units] {
    lappend group $unit
    incr sum [dict get $lengths [lindex $unit 0]]
    if {$index < $count && $sum * $count >= $total * $index} {
      lappend groups $group
      set group {}
      incr index
    }
  }
  lappend groups $group
  while {[llength $groups] < $count} {
    lappend groups {}
  }
  return $groups
}

# Find the scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan_stitch.tcl: $level has no scan_in ports"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port {scan_in scan_out} {
    set bterm [$block findBTerm "$port\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "scan_stitch.tcl: port $port\[$chain\] is missing"
    }
    dict set ports $port $chain $bterm
  }
}

# Find the partition chains
set segments {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$mterm getName] -> index]} continue
    set input [$inst findITerm "scan_in\[$index\]"]
    set output [$inst findITerm "scan_out\[$index\]"]
    set clock [$inst findITerm clk]
    if {$output eq "NULL" || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
      error "scan_stitch.tcl: [$inst getName] has scan_in\[$index\] without scan_out or a clock"
    }
    lappend segments [list [$inst getName] $index $input $output [$clock getNet]]
  }
}

# Clear the old scan connections at the ports and partitions
for {set chain 0} {$chain < $chain_count} {incr chain} {
  scan_drop_loads [[dict get $ports scan_in $chain] getNet]
  scan_drop_driver [[dict get $ports scan_out $chain] getNet]
}
foreach segment $segments {
  lassign $segment inst_name index input output
  set net [$input getNet]
  if {$net ne "NULL"} {
    $input disconnect
    if {[scan_unloaded $net]} {
      scan_drop_driver $net
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set net [$output getNet]
  if {$net ne "NULL"} {
    $output disconnect
    scan_drop_loads $net
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Collect scan flops with their clock domains
set root_of_net {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch.tcl: scan flop [$inst getName] has no clock"
  }
  set clock_name [$clock_net getName]
  if {![dict exists $root_of_net $clock_name]} {
    dict set root_of_net $clock_name [scan_clock_root $clock_net]
  }
  set root [dict get $root_of_net $clock_name]
  if {[string match undriven* $root]} {
    error "scan_stitch.tcl: the clock of scan flop [$inst getName] has no source ($root)"
  }
  dict set flops [$inst getName] [list $inst $root $clock_net]
}
if {[dict size $flops] == 0} {
  error "scan_stitch.tcl: $level has no scan flops"
}

# Pair each synchronizer's first stage with its second, so that no chain ends on a first stage
set partner {}
dict for {name flop} $flops {
  if {![string match *first_stage* $name]} continue

  # Synthesis names the second stage after its output, so find it as the flop that QN
  # reaches through buffers and inverters
  set reached {}
  set pending [list [[[lindex $flop 0] findITerm QN] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
        lappend reached [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $reached] != 1} {
    error "scan_stitch.tcl: synchronizer stage $name feeds [llength $reached] scan flops: $reached"
  }
  set second [lindex $reached 0]
  if {[lindex [dict get $flops $second] 1] ne [lindex $flop 1]} {
    error "scan_stitch.tcl: synchronizer stages $name and $second are on different clocks"
  }
  dict set partner $name $second
}

# Build units of one flop or one synchronizer pair, with their domains
set units {}
set lengths {}
set unit_flops {}
set unit_domain {}
set seconds [dict values $partner]
dict for {name flop} $flops {
  if {$name in $seconds} continue
  lassign [[lindex $flop 0] getLocation] x y
  set members [list $name]
  if {[dict exists $partner $name]} {
    lappend members [dict get $partner $name]
  }
  lappend units [list $name $x $y]
  dict set lengths $name [llength $members]
  dict set unit_flops $name $members
  dict set unit_domain $name [lindex $flop 1]
}
set domains [lsort -unique [dict values $unit_domain]]

# The core clock's domain, where a level has more than one (procedures read the flops
# through a global, since the flow sources this script inside a procedure)
set ::scan_flops $flops
set core_domain ""
if {[llength $domains] > 1} {
  set core_domain [lsearch -all -inline -glob $domains *core_clk*]
  if {[llength $core_domain] != 1} {
    error "scan_stitch.tcl: no single core clock domain among: [join $domains {; }]"
  }
  set core_domain [lindex $core_domain 0]
}
proc scan_chain_end_ok {name core_domain} {
  if {[string match *first_stage* $name] || [string match *memory* $name]} {
    return 0
  }
  return [expr {$core_domain eq "" || [lindex [dict get $::scan_flops $name] 1] eq $core_domain}]
}
puts "Scan stitch: $level, $chain_count chains, [dict size $flops] scan flops, [dict size $partner] synchronizer pairs,\
  [llength $segments] partition chains, clock domains: [join $domains {; }]"

# Assign partition chains: consecutive ones of a partition by pin position, groups ordered by x
set segment_groups {}
if {[llength $segments] > 0} {
  if {[llength $segments] % $chain_count != 0} {
    error "scan_stitch.tcl: [llength $segments] partition chains do not share out over $chain_count chains"
  }
  set per_chain [expr {[llength $segments] / $chain_count}]
  set by_inst {}
  foreach segment $segments {
    lassign [scan_pin_xy [lindex $segment 2]] x y
    dict lappend by_inst [lindex $segment 0] [list $x $segment]
  }
  set keyed {}
  dict for {inst_name entries} $by_inst {
    if {[llength $entries] % $per_chain != 0} {
      error "scan_stitch.tcl: $inst_name has [llength $entries] scan chains, not a multiple of $per_chain"
    }
    set entries [lsort -integer -index 0 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $per_chain} {
      set group [lrange $entries $first [expr {$first + $per_chain - 1}]]
      set mean [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
      lappend keyed [list $mean [lmap entry $group {lindex $entry 1}]]
    }
  }
  set segment_groups [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# Share out the flops by x; at a partition each strip goes to the chain whose port is nearest
set groups [scan_split $units $lengths $chain_count]
set chain_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_pin_xy [dict get $ports scan_in $chain]] x y
  lappend chain_order [list $chain $x]
}
if {[llength $segments] == 0} {
  set chain_order [lmap entry [lsort -integer -index 1 $chain_order] {lindex $entry 0}]
} else {
  set chain_order [lmap entry $chain_order {lindex $entry 0}]
}

# Stitch each chain
set report {}
set new_cells 0
set latch_total 0
set tie_nets {}
for {set rank 0} {$rank < $chain_count} {incr rank} {
  set chain [lindex $chain_order $rank]
  set group [lindex $groups $rank]
  set in_port [dict get $ports scan_in $chain]
  set out_port [dict get $ports scan_out $chain]
  lassign [scan_pin_xy $in_port] entry_x entry_y

  # Order the flops of each domain, west domains first, then the partition chains
  set elements {}
  set by_domain {}
  foreach unit $group {
    dict lappend by_domain [dict get $unit_domain [lindex $unit 0]] $unit
  }
  set domain_order {}
  dict for {domain members} $by_domain {
    set sum 0
    foreach unit $members {
      incr sum [lindex $unit 1]
    }
    lappend domain_order [list [expr {$sum / [llength $members]}] $domain]
  }
  foreach entry [lsort -integer -index 0 $domain_order] {
    set domain [lindex $entry 1]
    foreach name [scan_snake [dict get $by_domain $domain] $entry_x] {
      lappend elements [list unit $name]
    }
  }
  foreach segment [lindex $segment_groups $rank] {
    lappend elements [list segment $segment]
  }
  if {[llength $elements] == 0} {
    error "scan_stitch.tcl: chain $chain of $level has nothing to stitch"
  }

  # End on the flops nearest the scan output, so that no partition pin drives the port
  # across the die. The functional scan_out is timed against the core clock, so the last
  # flop is a core clock register that is neither a synchronizer's first stage nor a FIFO
  # memory word (a crossing that only the FIFO's pointers qualify).
  if {[llength [lindex $segment_groups $rank]] > 0} {
    lassign [scan_pin_xy $out_port] out_x out_y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $elements]} {incr index} {
      lassign [lindex $elements $index] kind item
      if {$kind ne "unit"} continue
      set members [dict get $unit_flops $item]
      if {![scan_chain_end_ok [lindex $members end] $core_domain]} continue
      lassign [[lindex [dict get $flops [lindex $members end]] 0] getLocation] x y
      set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "scan_stitch.tcl: chain $chain of $level has no core clock register to end on"
    }
    set tail [lindex $elements $best]
    set elements [concat [lreplace $elements $best $best] [list $tail]]
  }

  # Buffer the scan input
  lassign [scan_pin_xy $in_port] x y
  set buffer [odb::dbInst_create $block $scan_buffer_master "scan_in_buffer_$chain"]
  scan_place $buffer $x $y
  [$buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$buffer findITerm Y] connect $net
  incr new_cells

  set previous [list $net port NULL 0 $x $y]
  set wire 0
  set flop_count 0
  set latches {}
  set first_flop ""
  set last_flop ""
  set segment_names {}
  foreach element $elements {
    lassign $element kind item
    if {$kind eq "unit"} {
      set members [dict get $unit_flops $item]
      lassign [dict get $flops [lindex $members 0]] inst domain clock_net
      set input [$inst findITerm SI]
      set last_inst [lindex [dict get $flops [lindex $members end]] 0]
      set output [$last_inst findITerm QN]
      set output_clock [lindex [dict get $flops [lindex $members end]] 2]
      set is_segment 0
      lassign [$inst getLocation] in_x in_y
      lassign [$last_inst getLocation] out_x out_y
    } else {
      lassign $item inst_name index input output clock_net
      set domain "partition $inst_name"
      set output_clock $clock_net
      set is_segment 1
      lassign [scan_pin_xy $input] in_x in_y
      lassign [scan_pin_xy $output] out_x out_y
      lappend segment_names "$inst_name/$index"
    }

    # Insert a lock-up latch where the clock tree changes or the chain crosses a partition edge
    lassign $previous net previous_domain previous_clock previous_segment previous_x previous_y
    set wire [expr {$wire + abs($in_x - $previous_x) + abs($in_y - $previous_y)}]
    if {$previous_domain ne "port" && ($previous_domain ne $domain || $previous_segment || $is_segment)} {
      set name "scan_lockup_${chain}_[llength $latches]"
      set latch [odb::dbInst_create $block $scan_latch_master $name]
      scan_place $latch $previous_x $previous_y
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $previous_clock
      set net [odb::dbNet_create $block "${name}_output"]
      [$latch findITerm Q] connect $net
      lappend latches $name
      incr new_cells
    }

    # Join the element's input, then step through a synchronizer pair
    if {[$input getNet] ne "NULL"} {
      dict set tie_nets [[$input getNet] getName] 1
      $input disconnect
    }
    $input connect $net
    if {$kind eq "unit"} {
      foreach name $members {
        set member [lindex [dict get $flops $name] 0]
        if {$first_flop eq ""} {
          set first_flop $name
        }
        set last_flop $name
        incr flop_count
        if {$name ne [lindex $members 0]} {
          set si [$member findITerm SI]
          if {[$si getNet] ne "NULL"} {
            dict set tie_nets [[$si getNet] getName] 1
            $si disconnect
          }
          $si connect $link
        }
        set link [[$member findITerm QN] getNet]
        if {$link eq "NULL"} {
          set link [odb::dbNet_create $block "scan_chain_${chain}_[llength $segment_names]_$flop_count"]
          [$member findITerm QN] connect $link
        }
      }
      set net $link
    } else {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[join [lrange $item 0 1] _]"]
      $output connect $net
    }
    set previous [list $net $domain $output_clock $is_segment $out_x $out_y]
  }

  # Never end on a synchronizer's first stage, a FIFO memory word or another clock's register
  if {[lindex $elements end 0] eq "unit" && ![scan_chain_end_ok $last_flop $core_domain]} {
    error "scan_stitch.tcl: chain $chain ends on $last_flop ([lindex [dict get $flops $last_flop] 1]),\
      a synchronizer's first stage, a FIFO memory word or a register off the core clock"
  }

  # Buffer the scan output
  lassign [scan_pin_xy $out_port] x y
  set wire [expr {$wire + abs($x - [lindex $previous 4]) + abs($y - [lindex $previous 5])}]
  set wire_um [expr {round(double($wire) / $::scan_micron)}]
  set buffer [odb::dbInst_create $block $scan_buffer_master "scan_out_buffer_$chain"]
  scan_place $buffer $x $y
  [$buffer findITerm A] connect [lindex $previous 0]
  [$buffer findITerm Y] connect [$out_port getNet]
  incr new_cells

  set latch_total [expr {$latch_total + [llength $latches]}]
  lappend report [list $chain $flop_count [expr {[llength $segment_names] ? [join $segment_names ,] : "-"}] \
    $wire_um [llength $latches] [expr {$first_flop eq "" ? "-" : $first_flop}] [expr {$last_flop eq "" ? "-" : $last_flop}] \
    [expr {[llength $latches] ? [join $latches ,] : "-"}]]
  puts [format "Scan stitch: chain %d, %d flops, %d partition chains, %d lock-up latches, %d um between cells" \
    $chain $flop_count [llength $segment_names] [llength $latches] $wire_um]
}

# Remove the tie cells that held SI low
set ties_removed 0
foreach net_name [dict keys $tie_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  foreach tie $ties {
    odb::dbInst_destroy $tie
    incr ties_removed
  }
  odb::dbNet_destroy $net
}

# Check that every scan flop is stitched
set unstitched 0
dict for {name flop} $flops {
  set net [[[lindex $flop 0] findITerm SI] getNet]
  if {$net eq "NULL" || [string match scan_tie_low_* [$net getName]]} {
    incr unstitched
    puts "Scan stitch: $name is not stitched"
  }
}
if {$unstitched > 0} {
  error "scan_stitch.tcl: $unstitched scan flops are not stitched"
}

# Write the chain report
set lengths_only [lmap entry $report {lindex $entry 1}]
set path $::env(REPORTS_DIR)/scan_chains.rpt
set file [open $path w]
puts $file "# Scan chains of $level: chain, flops of this level, partition chains, wire between cells (um, Manhattan),"
puts $file "# lock-up latches, first and last flop of this level, latch names"
puts $file "# Every flop is SDFHx1 with QN only, so a chain inverts when its flop count, partition chains included, is odd."
foreach entry $report {
  puts $file [join $entry "  "]
}
close $file
puts [format "Scan stitch: %d chains of %d to %d flops, %d lock-up latches, %d cells added, %d tie cells removed, report %s" \
  $chain_count [tcl::mathfunc::min {*}$lengths_only] [tcl::mathfunc::max {*}$lengths_only] $latch_total $new_cells $ties_removed $path]
