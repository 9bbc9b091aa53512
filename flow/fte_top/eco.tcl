# Top ECO on the routed database

# The session reads the shift-mode constraints, where scan_clk clocks both trees and every
# crossing between them is timed. The functional mode is judged again after the ECO.
source $::env(FLOW_LIB)/eco.tcl
eco_load
eco_summary before
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# The first round marks the nets that bind the functional setup do-not-touch for its last
# repair, and its database keeps the marks; the second round sets its own from its own guard
# list, so the old marks are cleared (with them, inserting a delay cell on such a net failed
# with RSZ-3017 in the trial of the second round)
set cleared 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr cleared
  }
}
puts "eco: $cleared do-not-touch marks of an earlier round cleared"
set snapshot [eco_snapshot]
eco_start_routing

# Repeat the functional setup's cell swaps that the guard session made
set handle [open $::env(FLOW_ECO_SWAPS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match #* $line]} continue
  # The names keep the database's escaped brackets, which reading the line as a list would drop
  if {![regexp {^(\S+)\s+(\S+)$} $line -> name master]} {
    error "eco.tcl: cannot read the swap line '$line'"
  }
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "eco.tcl: cannot swap $name to $master"
  }
  set old [[$inst getMaster] getName]
  $inst swapMaster $cell
  eco_note "functional setup: $name $old -> $master"
}
close $handle

# Move each lock-up latch on the core tree ahead of a partition's scan input next to that pin,
# and clock it from the partition's own clock pin net through a buffer of its own. On a band
# leaf the latch opened half a period after the partition's clk pin and missed setup across the
# long wire to the pin. Latches on the fabric tree stay, since they mark a crossing.
set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} continue
  # In the second round the first round's clock buffers (scan_lockup_*_clock) match too
  if {[$latch findITerm Q] eq "NULL"} continue
  set target ""
  foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK" && \
        [string match scan_in* [[$iterm getMTerm] getName]]} {
      set target $iterm
    }
  }
  if {$target eq "" || ![string match *core_clk* [[[$latch findITerm CLK] getNet] getName]]} continue
  set partition [$target getInst]
  set clock_net [[$partition findITerm clk] getNet]
  lassign [$target getAvgXY] found pin_x pin_y
  set box [$partition getBBox]

  # Step out of the partition across the nearest edge, past its halo and the rows cut beside it
  set side [expr {round(5 * $micron)}]
  set end [expr {round(1.5 * $micron)}]
  set distances [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
    [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
  switch [lindex [lsort -integer -indices $distances] 0] {
    0 { set x [expr {[$box xMin] - $side}]; set y $pin_y }
    1 { set x [expr {[$box xMax] + $side}]; set y $pin_y }
    2 { set x $pin_x; set y [expr {[$box yMin] - $end}] }
    3 { set x $pin_x; set y [expr {[$box yMax] + $end}] }
  }
  $latch setLocation $x $y
  set name [$latch getName]
  set buffer [odb::dbInst_create $block $clock_buffer ${name}_clock]
  $buffer setSourceType TIMING
  $buffer setLocation $x [expr {$y + round(0.27 * $micron)}]
  $buffer setPlacementStatus PLACED
  # The net takes a name of its own: a netlist cannot give a net and a cell one name
  set local [odb::dbNet_create $block ${name}_clock_net]
  $local setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $local
  set clock [$latch findITerm CLK]
  set old [[$clock getNet] getName]
  $clock disconnect
  $clock connect $local
  eco_note "lock-up latch $name moved to ([expr {double($x) / $micron}], [expr {double($y) / $micron}])\
    beside [$partition getName]/[[$target getMTerm] getName], clocked from [$clock_net getName] by ${name}_clock instead of $old"
}

# Move the members of the PLL-side fence (the clock mux and PLL clamp cells of the netlist) that
# lie outside it back into it. The region had no group, so the legalizer never held them to it,
# and the clamp sat 410 um east. The clock trunk buffers under the mux's name are not members.
set region [$block findRegion pll_side]
if {$region eq "NULL"} {
  error "eco.tcl: region pll_side is missing"
}
set fence [lindex [$region getBoundaries] 0]
set row [expr {round(0.27 * $micron)}]
set slot 0
foreach inst [$region getRegionInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && \
      [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} continue
  set x [expr {[$fence xMin] + round(1.0 * $micron)}]
  set y [expr {([$fence yMin] + [$fence yMax]) / 2 + (($slot % 2) ? -1 : 1) * (($slot + 1) / 2) * 2 * $row}]
  $inst setLocation $x $y
  eco_note [format "%s moved into the PLL-side fence at (%.3f, %.3f)" [$inst getName] \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  incr slot
}

# Two input ports drive long wires on their own, behind the driving cell that the constraints
# give every input (BUFx2): ref_clk runs from its west pin around the PLL ring to u_pll/ref_in
# on the east face (108.7 ps at SS against the PLL pin's limit of 100 ps in the make signoff
# run of 8dc9662), and scan_clk runs past the core clock mux to the fabric clock mux 67 um
# further east (320.6 ps against 320 at the fabric trunk's first buffer). The slew repair
# leaves a net without a driver cell alone, so each gets a buffer in the PLL-side fence: the
# reference beside the PLL pin it drives, and the scan clock beside the core clock mux, where
# it drives both muxes, so that both trees see the same added delay in shift mode. A trial
# on the final database of that run (placement estimates, no route) gave 16.6 ps at
# u_pll/ref_in and 16.5 ps at the core mux's input.
proc eco_port_buffer {port master name x y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set type [$net getSigType]
  set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {[llength $pins] == 0} {
    error "eco.tcl: port $port drives no cell input"
  }
  set loads [lmap pin $pins {get_full_name $pin}]
  # The second round finds the buffer of the first in place
  if {[llength $pins] == 1 && [string match ${name}_* [get_full_name [get_cells -of_objects [lindex $pins 0]]]]} {
    puts "eco: port $port already drives $loads alone"
    return
  }
  insert_buffer -buffer_cell $master -net [$net getName] -load_pins $pins \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name ${name}_ -net_name ${name}_net_
  set driver ""
  foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[[$driver findITerm A] getNet] getName] ne [$net getName]} {
    error "eco.tcl: no buffer between $port and $loads"
  }
  [[$driver findITerm Y] getNet] setSigType $type
  set region [$block findRegion pll_side]
  set old [$driver getRegion]
  if {$old ne "NULL"} {
    $old removeInst $driver
  }
  $region addInst $driver
  eco_note [format "%s %s at (%.3f, %.3f) in the PLL-side fence drives %s from port %s" \
    [$driver getName] $master [expr {double($x) / $micron}] [expr {double($y) / $micron}] $loads $port]
}
set reference [[$block findInst u_pll] findITerm ref_in]
lassign [$reference getAvgXY] found reference_x reference_y
eco_port_buffer ref_clk BUFx4_ASAP7_75t_L ref_clk_pll_buffer \
  [expr {[$fence xMin] + round(1.0 * $micron)}] $reference_y
set core_mux_pin [sta::sta_to_db_pin [sta::find_pin u_core_clk_mux/u_clock_select/B1]]
lassign [$core_mux_pin getAvgXY] found mux_x mux_y
eco_port_buffer scan_clk BUFx12f_ASAP7_75t_L scan_clk_port_buffer \
  [expr {max([$fence xMin] + round(1.0 * $micron), $mux_x - round(3.0 * $micron))}] $mux_y

# A register pin on a clock net that also feeds the next level's buffers sees the slow edge of
# that net's far end: u_band_pipe.outbound[0].cfg_data_column[11] hung on a BUFx12f that drove
# ten leaf buffers, 43 um away, at 72.6 ps against 60 at TT after that driver was upsized.
# Such a register moves to the output of the nearest buffer on its net, one level down like its
# neighbours. A register on a leaf net has its driver upsized instead. The limit is 60 ps at TT,
# and the slow corner reads about a fifth more.
set upsize [dict create BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set resized {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} continue
  set pin [get_pins [$inst getName]/CLK]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 66.0} continue
  set driver ""
  set nearest ""
  set best 1e18
  lassign [$clock getAvgXY] found x y
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [$iterm getInst]
      }
    }
  }
  if {$nearest ne ""} {
    set old [[$clock getNet] getName]
    set leaf [[$nearest findITerm Y] getNet]
    $clock disconnect
    $clock connect $leaf
    eco_note [format "register %s at %.1f ps moved from %s to %s, %.1f um away" [$inst getName] $slew \
      $old [$leaf getName] [expr {double($best) / $micron}]]
    continue
  }
  if {$driver eq "" || [dict exists $resized [$driver getName]]} continue
  set master [[$driver getMaster] getName]
  if {![dict exists $upsize $master]} {
    puts [format "eco: clock pin %s at %.1f ps, driver %s (%s) has no larger size" [$inst getName] $slew [$driver getName] $master]
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
  dict set resized [$driver getName] 1
  eco_note [format "clock driver %s %s -> %s for %s/CLK at %.1f ps" [$driver getName] $master \
    [dict get $upsize $master] [$inst getName] $slew]
}

# Repair slew and capacitance on estimated parasitics, since a moved cell's nets still carry
# their old extracted wires (the clamp's inputs came out at 1.5 ns of slew). The test inputs
# and the PLL's lock are freed, since repair skips a net under case analysis.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis [get_pins u_pll/lock]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_pins u_pll/lock]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_ECO_SPEF)
}

# Hold in shift mode, where scan_clk reaches the fabric registers through the fabric tree and
# the core registers through the core tree. The two trees part at the scan_clk pin, so each
# crossing between them carries the derating of both whole trees, about 100 ps at SS in either
# direction, on the FIFO pointer synchronizers' first stages, on the core registers that read
# the FIFOs' words, and on a few scan hops between band columns. Delay cells go in front of
# each such register pin alone, so that no other path through the pin's net changes. In the
# functional mode these pins are the asynchronous crossings' ends, bound at one period with
# hundreds of ps to spare. A register pin with less than FLOW_ECO_GUARD_PS of functional setup
# slack (FLOW_ECO_GUARD_PINS) gets none; its failing paths get them in front of their first
# cell input whose net has that much to spare in the functional mode (FLOW_ECO_GUARD), which on
# a FIFO word is the read multiplexer's input from the fabric-clocked word register.
proc eco_read_names {path} {
  set names {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    dict set names [string map {\\ {}} $line] 1
  }
  close $handle
  return $names
}
set guard_pins [eco_read_names $::env(FLOW_ECO_GUARD_PINS)]
set guard_nets [eco_read_names $::env(FLOW_ECO_GUARD)]
puts "eco: [dict size $guard_pins] register input pins and [dict size $guard_nets] nets bind the functional setup"

# Endpoints under the margin at each corner, from the tool's end-point report. Paths that
# start at an input port get FLOW_ECO_PORT_HOLD_EXTRA more: the port's delay is referenced to
# the clock's ideal edge while the register sees the routed tree, so a tree that the route
# makes later by some ps takes that much from these paths alone (run 7: the fabric tree came
# out about 14 ps later at BC than the ECO's estimate, and 13 sample input paths that the ECO
# had left at +8.0 ps missed by 5.7 ps). Paths between registers of one tree keep the margin.
# Output ports are endpoints too: on the one-round result of the make signoff run of 8dc9662
# the report outputs had +23.4 ps of shift-mode hold at BC, and +4.7 ps on the second round's
# estimate after its edits (the scan_clk port buffer among them), and a reader that took only
# cell pins passed over them. A line of the report that it cannot read stops the ECO.
set port_extra $::env(FLOW_ECO_PORT_HOLD_EXTRA)
proc eco_hold_endpoints {margin port_extra} {
  set endpoints {}
  foreach corner $::env(CORNERS) {
    foreach {from limit} [list {} $margin [all_inputs] [expr {$margin + $port_extra}]] {
      set from_arguments [expr {$from eq "" ? {} : [list -from $from]}]
      sta::redirect_string_begin
      report_checks -path_delay min -scene $corner -group_path_count 100000 -endpoint_path_count 1 \
        -format end -slack_max $limit -digits 3 {*}$from_arguments
      set text [sta::redirect_string_end]
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin required arrival slack]} {
          set need [expr {$limit - $slack}]
          if {![dict exists $endpoints $pin $corner] || [dict get $endpoints $pin $corner] < $need} {
            dict set endpoints $pin $corner $need
          }
        } elseif {[regexp {[0-9]\.[0-9]+ \((MET|VIOLATED)\)} $line]} {
          error "eco.tcl: an end-point line that the hold passes cannot read: $line"
        }
      }
    }
  }
  return $endpoints
}

# The margin of one path: larger where it starts at an input port (a name without a hierarchy
# separator is a top-level port)
proc eco_path_margin {path margin port_extra} {
  set start [lindex [$path pins] 0]
  if {[string first / [get_full_name $start]] < 0} {
    return [expr {$margin + $port_extra}]
  }
  return $margin
}

# The first cell input on a path whose net is not guarded, or "" if there is none
proc eco_free_load {path guard_nets} {
  foreach pin [$path pins] {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {[[[$iterm getInst] getMaster] isSequential]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $guard_nets [string map {\\ {}} [$net getName]]]} continue
    return $pin
  }
  return ""
}

# Delay of one delay cell at each corner, in ps, taken low so that the passes add cells rather
# than overshoot
set stage_ps [dict create WC 20.0 BC 12.0]
set margin $::env(FLOW_ECO_HOLD_MARGIN)
# Names go on from the first round's, so that no new cell takes a name of one in place
set inserted 0
foreach inst [$block getInsts] {
  if {[regexp {^shift_hold_([0-9]+)_} [$inst getName] -> index] && $index >= $inserted} {
    set inserted [expr {$index + 1}]
  }
}
set left {}
proc eco_delay_cells {pin stages label} {
  upvar inserted inserted
  upvar micron micron
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name shift_hold_${inserted}_
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [sta::find_pin $pin] \
      -location [list [expr {double($pin_x) / $micron}] [expr {double($pin_y) / $micron}]] \
      -buffer_name $name -net_name ${name}net_
    incr inserted
  }
  eco_note "$label: $stages delay cells in front of $pin"
}
for {set pass 1} {$pass <= 10} {incr pass} {
  set endpoints [eco_hold_endpoints $margin $port_extra]
  set left {}
  set before $inserted
  set loads {}
  dict for {pin needs} $endpoints {
    set slash [string last / $pin]
    if {$slash < 0} {
      # An output port: its failing paths get delay cells like those into a guarded pin
      set port [get_ports -quiet $pin]
      if {[llength $port] != 1 || [get_property $port direction] ne "output"} {
        error "eco.tcl: the endpoint $pin is neither a cell pin nor an output port"
      }
      set end_pin $port
      set inst ""
    } else {
      set end_pin [sta::find_pin $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        # The report prints names plain; the database keeps a bus index's brackets escaped
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco.tcl: no instance for the endpoint $pin"
      }
    }
    if {$inst ne "" && [[$inst getMaster] isSequential] && ![dict exists $guard_pins [string map {\\ {}} $pin]]} {
      set stages 1
      dict for {corner need} $needs {
        set stages [expr {max($stages, int(ceil($need / [dict get $stage_ps $corner])))}]
      }
      dict set loads $pin $stages
      continue
    }

    # Each failing path into a guarded pin, at each corner
    set found 0
    foreach corner [dict keys $needs] {
      foreach end [find_timing_paths -to $end_pin -path_delay min -scene $corner \
          -group_path_count 64 -endpoint_path_count 64 -unique_paths_to_endpoint \
          -slack_max [expr {$margin + $port_extra}]] {
        set path [$end path]
        set path_margin [eco_path_margin $path $margin $port_extra]
        set need [expr {$path_margin - [$end slack] * 1e12}]
        if {$need <= 0} continue
        set load [eco_free_load $path $guard_nets]
        if {$load eq ""} continue
        set found 1
        set load_name [get_full_name $load]
        set stages [expr {max(1, int(ceil($need / [dict get $stage_ps $corner])))}]
        if {![dict exists $loads $load_name] || [dict get $loads $load_name] < $stages} {
          dict set loads $load_name $stages
        }
      }
    }
    if {!$found} {
      lappend left $pin
    }
  }
  dict for {load stages} $loads {
    eco_delay_cells $load $stages "pass $pass"
  }
  puts "eco: shift-mode hold pass $pass, [expr {$inserted - $before}] delay cells, [llength $left] endpoints left"
  if {$inserted == $before} break
}
foreach pin $left {
  puts "eco: shift-mode hold endpoint $pin left under the margin (every net on its failing paths binds the functional setup)"
}
eco_summary "hold cells"

# Repair slew and capacitance once more, off the nets that bind the functional setup
set guarded 0
foreach name [dict keys $guard_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
    incr guarded
  }
}
puts "eco: $guarded nets that bind the functional setup left out of repair"
eco_repair $::env(FLOW_ECO_HOLD_MARGIN) $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
eco_legalize $snapshot
set touched [eco_touched_nets $snapshot]
eco_summary repaired
eco_route_and_write $touched
