# Partition boundary timing

proc say {message} {
  puts "budgets: $message"
  flush stdout
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "budgets.tcl: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "budgets.tcl: $path is missing or empty"
  }
  return $path
}

set level [setting HANDOFF_LEVEL]
set corner [setting HANDOFF_CORNER]
set odb [readable [setting HANDOFF_ODB]]
set spef [readable [setting HANDOFF_SPEF]]
set sdc [readable [setting HANDOFF_SDC]]
set out [setting HANDOFF_OUT]
if {$level ni {fte_stream fte_top}} {
  error "budgets.tcl: HANDOFF_LEVEL is $level, not fte_stream or fte_top"
}
if {$corner ni {SS FF}} {
  error "budgets.tcl: HANDOFF_CORNER is $corner, not SS or FF"
}

# Read the cell libraries of the corner and the macros' views
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {L SL R} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries [readable $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date]
  }
}
if {$level eq "fte_stream"} {
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
} else {
  set suffix [string tolower $corner]
  lappend libraries [readable [setting HANDOFF_STREAM_LIB]] [readable views/pll/fte_pll_$suffix.lib]
}
foreach library $libraries {
  read_liberty $library
}
say "$level at $corner: [llength $libraries] libraries"

read_db $odb
read_spef $spef
say "read $odb and $spef"

# Read the constraints without driving cells, as the partition's views are written, and
# keep the driving cells' settings for the boundary SDC
set ::clock_tree_built 1
set drivers {}
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  global drivers
  foreach port [lindex $args end] {
    lappend drivers [list [get_full_name $port] {*}[lrange $args 0 end-1]]
  }
}
read_sdc $sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
say "read $sdc"

set handle [open $out w]
puts $handle "# $level $corner $odb $spef $sdc"

# An arrival or a slack that OpenSTA leaves unset or infinite counts as untimed
proc timed {value} {
  return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e20}]
}

proc worst {function values} {
  set kept {}
  foreach value $values {
    if {[timed $value]} {
      lappend kept $value
    }
  }
  if {![llength $kept]} {
    return ""
  }
  return [tcl::mathfunc::$function {*}$kept]
}

if {$level eq "fte_stream"} {
  # Reference register of the port budgets and its clock latency from the clk pin
  set clock [lindex [sta::all_clocks] 0]
  set words [at_mean_arrival [get_name $clock]]
  if {[llength $words] != 4} {
    error "budgets.tcl: the clock [get_name $clock] has no propagated arrival at the registers"
  }
  set reference [lindex $words 3]
  set late [get_property $reference arrival_max_rise]
  set early [get_property $reference arrival_min_rise]
  if {![timed $late] || ![timed $early]} {
    error "budgets.tcl: no clock arrival at [get_full_name $reference]"
  }
  set mean [mean_clock_arrival [get_name $clock]]
  puts $handle [join [list reference [get_full_name $reference] $late $early $mean] \t]
  say [format "reference register %s, latency %.1f late, %.1f early, mean %.1f ps" \
    [get_full_name $reference] $late $early $mean]

  foreach driver $drivers {
    puts $handle [join [list driver {*}$driver] \t]
  }
  foreach port [get_ports *] {
    puts $handle [join [list port [get_full_name $port] [get_property $port direction]] \t]
  }
  write_sdc -no_timestamp $out.sdc
  say "constraints as read in $out.sdc"
} else {
  # Boundary timing of every placement of the partition
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set placements 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fte_stream"} {
      continue
    }
    incr placements
    set name [$inst getName]
    lassign [$inst getLocation] x y
    puts $handle [join [list placement $name [$inst getOrient] [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \t]

    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      set pin [sta::find_pin $name/$pin_name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "budgets.tcl: OpenSTA has no pin $name/$pin_name"
      }
      if {$pin_name eq "clk"} {
        puts $handle [join [list clock $name $pin_name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
        continue
      }

      # Inputs: latest and earliest arrival. Outputs: earliest setup and latest hold
      # requirement, where setup slack is required minus arrival and hold slack the reverse.
      if {[$iterm isInputSignal]} {
        set direction in
        set maximum [worst max [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
        set minimum [worst min [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]]
      } else {
        set direction out
        set setup {}
        set hold {}
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_max_$edge]
          set slack [get_property $pin slack_max_$edge]
          if {[timed $arrival] && [timed $slack]} {
            lappend setup [expr {$arrival + $slack}]
          }
          set arrival [get_property $pin arrival_min_$edge]
          set slack [get_property $pin slack_min_$edge]
          if {[timed $arrival] && [timed $slack]} {
            lappend hold [expr {$arrival - $slack}]
          }
        }
        set maximum [worst min $setup]
        set minimum [worst max $hold]
      }

      # Name the driver of a pin without timing, so that a tied pin can be told apart
      if {$maximum eq "" || $minimum eq ""} {
        set source none
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set source [[$other getInst] getName]/[[[$other getInst] getMaster] getName]
            }
          }
          foreach bterm [$net getBTerms] {
            set source port/[$bterm getName]
          }
        }
        puts $handle [join [list untimed $name $pin_name $direction $source] \t]
        continue
      }
      puts $handle [join [list pin $name $pin_name $direction $maximum $minimum] \t]
    }
  }
  if {$placements != 8} {
    error "budgets.tcl: $placements placements of fte_stream in $odb, not 8"
  }
  say "$placements placements"
}

close $handle
say "wrote $out"
