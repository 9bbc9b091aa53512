# Top ECO on the routed database

# The session reads the shift-mode constraints, where scan_clk clocks both trees and every
# crossing between them is timed. The functional mode is judged again after the ECO.
source $::env(FLOW_LIB)/eco.tcl
eco_load
eco_summary before
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set snapshot [eco_snapshot]
eco_start_routing

# Move each lock-up latch on the core tree ahead of a partition's scan input next to that pin,
# and clock it from the partition's own clock pin net through a buffer of its own. On a band
# leaf the latch opened half a period after the partition's clk pin and missed setup across the
# long wire to the pin. Latches on the fabric tree stay, since they mark a crossing.
set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} continue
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
  set local [odb::dbNet_create $block ${name}_clock]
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

# Upsize the drivers of clock nets whose register pins see a slow edge. The limit is 60 ps
# at TT, and the slow corner reads about a fifth more.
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
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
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
# hundreds of ps to spare; pins with less than FLOW_ECO_GUARD_PS of functional setup slack
# (FLOW_ECO_GUARD_PINS) get none.
set guard_pins {}
set handle [open $::env(FLOW_ECO_GUARD_PINS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match #* $line]} continue
  dict set guard_pins [string map {\\ {}} $line] 1
}
close $handle
puts "eco: [dict size $guard_pins] register input pins that bind the functional setup get no delay cells"

# Endpoints under the margin at each corner, from the tool's end-point report
proc eco_hold_endpoints {margin} {
  set endpoints {}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_checks -path_delay min -scene $corner -group_path_count 100000 -endpoint_path_count 1 \
      -format end -slack_max $margin -digits 3
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+/\S+) \(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin required arrival slack]} {
        set need [expr {$margin - $slack}]
        if {![dict exists $endpoints $pin $corner] || [dict get $endpoints $pin $corner] < $need} {
          dict set endpoints $pin $corner $need
        }
      }
    }
  }
  return $endpoints
}

# Delay of one delay cell at each corner, in ps, taken low so that the passes add cells rather
# than overshoot
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stage_ps [dict create WC 20.0 BC 12.0]
set margin $::env(FLOW_ECO_HOLD_MARGIN)
set inserted 0
set left {}
for {set pass 1} {$pass <= 6} {incr pass} {
  set endpoints [eco_hold_endpoints $margin]
  set left {}
  set added 0
  dict for {pin needs} $endpoints {
    # The report prints names plain; the database keeps a bus index's brackets escaped
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set term [string range $pin [expr {$slash + 1}] end]
    if {$inst eq "NULL"} {
      error "eco.tcl: no instance for the endpoint $pin"
    }
    if {![[$inst getMaster] isSequential] || [dict exists $guard_pins [string map {\\ {}} $pin]]} {
      lappend left $pin
      continue
    }
    set stages 1
    dict for {corner need} $needs {
      set stages [expr {max($stages, int(ceil($need / [dict get $stage_ps $corner])))}]
    }
    set iterm [$inst findITerm $term]
    lassign [$iterm getAvgXY] found pin_x pin_y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [[$iterm getNet] getName]
      set name shift_hold_${inserted}_
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins [sta::find_pin $pin] \
        -location [list [expr {double($pin_x) / $micron}] [expr {double($pin_y) / $micron}]] \
        -buffer_name $name -net_name $name
      incr inserted
      incr added
    }
    set worst 0.0
    dict for {corner need} $needs {
      set worst [expr {max($worst, $need)}]
    }
    eco_note [format "pass %d: %d delay cells in front of %s, %.1f ps short of the margin" $pass $stages $pin $worst]
  }
  puts "eco: shift-mode hold pass $pass, $added delay cells, [llength $left] endpoints left"
  if {$added == 0} break
}
foreach pin $left {
  puts "eco: shift-mode hold endpoint $pin left under the margin (no register input, or it binds the functional setup)"
}
eco_summary "hold cells"

# Repair slew and capacitance once more, off the nets that bind the functional setup
set guarded 0
set handle [open $::env(FLOW_ECO_GUARD)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match #* $line]} continue
  set net [$block findNet $line]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
    incr guarded
  }
}
close $handle
puts "eco: $guarded nets that bind the functional setup left out of hold repair"
eco_repair $::env(FLOW_ECO_HOLD_MARGIN) $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
eco_legalize $snapshot
set touched [eco_touched_nets $snapshot]
eco_summary repaired
eco_route_and_write $touched
