# Routed-database ECO

foreach name {FLOW_ECO_ODB FLOW_ECO_SPEF FLOW_ECO_SDC FLOW_ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco.tcl: $name is not set"
  }
}
foreach name {FLOW_ECO_ODB FLOW_ECO_SPEF} {
  if {![file exists $::env($name)]} {
    error "eco.tcl: $::env($name) is missing"
  }
}

# Load the routed block at the flow's corners, annotated from its extracted parasitics
proc eco_load {} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(FLOW_ECO_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FLOW_ECO_SPEF)
  }
  set ::clock_tree_built 1
  foreach sdc $::env(FLOW_ECO_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set ::eco_changes 0
}

# Take the fillers out and open an incremental global route before the edits
proc eco_start_routing {} {
  remove_fillers
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental
}

# Print one change, so that the log lists every edit
proc eco_note {args} {
  incr ::eco_changes
  puts "eco: [join $args]"
}

# Worst slack of each corner
proc eco_summary {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco: %-16s %-4s setup %7.1f ps, hold %7.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Late rising clock arrival of a pin at one corner, in ps
proc eco_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return $late
    }
  }
  error "eco.tcl: no rising arrival at $pin in $corner"
}

# Snapshot of every instance's master and location and every net's pins, to find what an edit touched
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $instances $nets]
}

# Nets whose pins changed, moved or were resized since a snapshot
proc eco_touched_nets {snapshot} {
  lassign $snapshot instances nets
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $instances $name] && [dict get $instances $name] eq $now} continue
    if {![dict exists $instances $name]} {
      puts "eco: new [lindex $now 0] $name"
    } elseif {[lindex [dict get $instances $name] 0] ne [lindex $now 0]} {
      puts "eco: resized $name [lindex [dict get $instances $name] 0] -> [lindex $now 0]"
    } else {
      puts "eco: moved $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

# Buffers and inverters of the kit from small to large, for upsizing a driver in place
set eco_drive_steps {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set eco_keep_nets {}

# Upsize the buffer or inverter that drives a pin over the slew limit, one size at a time,
# until the pin's slew is within the limit or the largest size is reached
proc eco_upsize_slow_driver {name pin driver limit} {
  set inst [$driver getInst]
  set start [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z]+x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $start -> size flavour]} {
    puts "eco: slew at $name left: its net binds the functional setup and its driver $start is no buffer"
    return
  }
  set steps {}
  foreach family $::eco_drive_steps {
    if {[lsearch -exact $family $size] >= 0} {
      set steps [lrange $family [expr {[lsearch -exact $family $size] + 1}] end]
    }
  }
  foreach next $steps {
    if {[[ord::get_db] findMaster $next$flavour] eq "NULL"} continue
    replace_cell [$inst getName] $next$flavour
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} break
  }
  set now [[$inst getMaster] getName]
  if {$now eq $start} {
    puts "eco: slew at $name left: its net binds the functional setup and $start has no larger size"
    return
  }
  eco_note [format "driver %s of %s upsized %s -> %s for the slew at %s (%.1f ps, at most %.1f)" \
    [$inst getName] [[$driver getNet] getName] $start $now $name $slew $limit]
}

# A load pin over the slew limit on its extracted wire gets a buffer halfway along the wire.
# repair_design judges a wire by its estimate, and left a 50 um detour of 29 fF at 0.334 ns
# against 0.32 at SS on a register input.
proc eco_split_slow_wires {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set done {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+/\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit]} continue
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [dict exists $::eco_keep_nets [$net getName]]} {
      puts "eco: slew at $name left: no driver cell or a net left as routed"
      continue
    }
    if {[$net isDoNotTouch]} {
      # A net that binds the functional setup takes no buffer: its driver is upsized instead,
      # which shortens the path too (the top's one miss in the run of 666510d, 0.321 ns
      # against 0.32 at SS behind a BUFx5, cleared at BUFx6f in a probe on that database)
      eco_upsize_slow_driver $name $pin $driver $limit
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {($load_x + $driver_x) / 2.0 / $micron}]
    set y [expr {($load_y + $driver_y) / 2.0 / $micron}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins $pin \
      -location [list $x $y] -buffer_name slew_split_ -net_name slew_split_net_
    eco_note [format "buffer halfway along %s at (%.2f, %.2f) for the slew at %s" [$net getName] $x $y $name]
  }
}

# Hold and slew repair at both corners
proc eco_repair {hold_margin slew_margin cap_margin} {
  # Leave the nets of pins that the router could not reach after an earlier ECO untouched
  # (FLOW_ECO_KEEP_PINS names a file of them, one a line)
  set block [ord::get_db_block]
  set pins {}
  if {[env_var_exists_and_non_empty FLOW_ECO_KEEP_PINS]} {
    set handle [open $::env(FLOW_ECO_KEEP_PINS)]
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match #* $line]} {
        lappend pins $line
      }
    }
    close $handle
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
      error "eco.tcl: no pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    $net setDoNotTouch 1
    dict set ::eco_keep_nets [$net getName] 1

    # Keep new cells 3 um away from the pin's cell as well
    set reach [expr {3 * [$block getDbUnitsPerMicron]}]
    set box [$inst getBBox]
    lappend ::eco_keep_blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] \
      [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    puts "eco: net [$net getName] of $pin left as routed, new cells kept 3 um from [$inst getName]"
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  eco_split_slow_wires
  if {[env_var_equals FLOW_ECO_SKIP_HOLD 1]} {
    puts "eco: hold repair skipped"
    return
  }
  repair_timing -hold -hold_margin $hold_margin -repair_tns 100 -verbose
}

# Legalize new, resized and moved cells with every other cell held in place
proc eco_legalize {snapshot} {
  lassign $snapshot instances nets
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $instances $name] && [dict get $instances $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach blockage [expr {[info exists ::eco_keep_blockages] ? $::eco_keep_blockages : {}}] {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Detailed routing. A pin that the router finds without an access point (DRT-1231) stops it, also
# on nets the ECO did not touch. The pins are read from the log, their nets' wires destroyed, and
# the route run again, up to FLOW_ECO_ROUTE_ATTEMPTS times (default 3); the pins are printed, so
# that a later ECO can leave their nets alone (FLOW_ECO_KEEP_PINS).
proc eco_log_pins {offset} {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  after 2000
  set pins {}
  if {![file exists $log]} {
    return $pins
  }
  set handle [open $log]
  seek $handle $offset
  foreach line [split [read $handle] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

proc eco_log_size {} {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  after 1000
  return [expr {[file exists $log] ? [file size $log] : 0}]
}

proc eco_detailed_route {arguments} {
  set attempts [expr {[env_var_exists_and_non_empty FLOW_ECO_ROUTE_ATTEMPTS] ? $::env(FLOW_ECO_ROUTE_ATTEMPTS) : 3}]
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set offset [eco_log_size]
    if {![catch {detailed_route {*}$arguments} message]} {
      puts "eco: detailed route finished in attempt $attempt"
      return
    }
    set pins [eco_log_pins $offset]
    foreach pin $pins {
      puts "eco: no access point on $pin in attempt $attempt; add it to FLOW_ECO_KEEP_PINS"
    }
    if {[llength $pins] == 0 || $attempt >= $attempts} {
      error $message
    }
    foreach pin $pins {
      regsub -all {\\} $pin {} name
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco.tcl: no instance for $pin"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco.tcl: no net on $pin"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of [$net getName] destroyed for attempt [expr {$attempt + 1}]"
      }
    }
  }
}

# Route the touched nets again, fill and write the database
proc eco_route_and_write {touched} {
  if {[env_var_equals FLOW_ECO_TRIAL 1]} {
    puts "eco: trial, [llength $touched] touched nets left unrouted and nothing written"
    return
  }

  # Unroute every signal net for a full route by the flow's own steps
  if {[env_var_equals FLOW_ECO_REROUTE 1]} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr count
    }
    write_db $::env(FLOW_ECO_OUT)
    puts "eco: $::eco_changes changes, $count nets unrouted for a full route, database $::env(FLOW_ECO_OUT)"
    return
  }
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: $destroyed touched nets unrouted, [llength $touched] to route"

  # Access points again for every pin, as the flow's global route step computes them: the
  # database keeps those of the placement before the ECO
  set access_arguments {}
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend access_arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend access_arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  pin_access {*}$access_arguments
  global_route -end_incremental -congestion_report_file $::env(FLOW_ECO_OUT).congestion.rpt

  set arguments [list -output_drc $::env(FLOW_ECO_OUT).drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  } else {
    lappend arguments -droute_end_iter 30
  }
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  eco_detailed_route $arguments

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(FLOW_ECO_OUT)
  puts "eco: $::eco_changes changes, database $::env(FLOW_ECO_OUT)"
}
