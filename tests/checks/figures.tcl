# Design figures of each level and of the whole design

set failures 0
set checks 0

proc say {message} {
  puts "figures: $message"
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

proc figure {name detail} {
  global figures
  say "FIGURE $name: $detail"
  lappend figures "$name: $detail"
}

proc stop {message} {
  say "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc readable {name path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "$name: cannot read $path"
  }
  return $path
}

# Targets from the specification (Vt mix, readout latency)
set slvt_max_pct 28.0
set latency_max 8

set figures {}
set level [setting CHECK_LEVEL]
set out [setting CHECK_OUT]
if {$level ni {fte_stream fte_top flat}} {
  stop "CHECK_LEVEL is $level, not fte_stream, fte_top or flat"
}
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the libraries of one corner
proc read_libraries {corner extra} {
  global platform
  set tag [dict get {slow SS fast FF} $corner]
  set pll_tag [dict get {slow ss fast ff} $corner]
  set libraries {}
  foreach vt {L SL R} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libraries [readable "ASAP7 library" $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date]
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib \
    [readable "PLL view" views/pll/fte_pll_${pll_tag}.lib] {*}$extra
  foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
      stop "read_liberty $library: $message"
    }
  }
  say "read [llength $libraries] libraries at $tag"
}

# Count the logic cells by threshold voltage; fill, decap and taps are not logic
proc vt_mix {block name} {
  global slvt_max_pct
  array set count {L 0 SL 0 R 0 other 0}
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    set cell [$master getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} continue
    incr total
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavor]} {
      incr count($flavor)
    } else {
      incr count(other)
    }
  }
  if {$total == 0} {
    stop "$name has no logic cells"
  }
  set share [expr {100.0 * $count(SL) / $total}]
  figure vt-$name [format "%d logic cells: SLVT %d (%.1f%%), LVT %d, RVT %d, other %d" \
    $total $count(SL) $share $count(L) $count(R) $count(other)]
  check slvt-$name [expr {$share <= $slvt_max_pct}] [format "SLVT %.1f%% of cells (at most %.0f%%)" $share $slvt_max_pct]
}

if {$level eq "flat"} {
  # Link both netlists flat, with every view the link needs
  foreach lef [list $platform/lef/asap7_tech_1x_201209.lef \
      $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
      $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/fakeram_256x64.lef \
      $platform/lef/fakeram_256x128.lef views/pll/fte_pll.lef] {
    if {[catch {read_lef $lef} message]} {
      stop "read_lef $lef: $message"
    }
  }
  read_libraries slow {}
  set stream_netlist [readable "partition netlist" [setting CHECK_STREAM_NETLIST]]
  set top_netlist [readable "top netlist" [setting CHECK_TOP_NETLIST]]
  foreach netlist [list $stream_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
      stop "read_verilog $netlist: $message"
    }
  }
  if {[catch {link_design fte_top} message]} {
    stop "link_design fte_top: $message"
  }
  set block [ord::get_db_block]
  say "linked fte_top flat from $top_netlist and $stream_netlist"
  vt_mix $block design

  # Count register stages from each partition's accumulator banks to the peak register.
  # The SRAM read is cycle 0, and every register that the data passes adds one.
  set peak_pattern {^u_peak_tracker\.peak_metric}
  set peak_registers 0
  foreach inst [$block getInsts] {
    if {[regexp $peak_pattern [$inst getName]]} {
      incr peak_registers
    }
  }
  if {$peak_registers == 0} {
    stop "latency: no peak register matches $peak_pattern"
  }
  set latencies {}
  for {set index 0} {$index < 8} {incr index} {
    set banks [get_cells -quiet -filter "ref_name == fakeram_256x128" u_stream$index/*]
    if {[llength $banks] == 0} {
      stop "latency: u_stream$index has no fakeram_256x128 bank"
    }
    set frontier [get_pins -quiet -of_objects $banks -filter "direction == output"]
    set seen {}
    set stages 0
    set reached 0
    while {!$reached && [llength $frontier] > 0 && $stages < 2 * $latency_max} {
      incr stages
      set registers {}
      foreach pin [get_fanout -from $frontier -flat -endpoints_only] {
        if {![regexp {^(.*)/D$} [get_full_name $pin] -> name]} continue
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend registers $name
        if {[regexp $peak_pattern $name]} {
          set reached 1
        }
      }
      set frontier [get_pins -quiet -of_objects [get_cells -quiet $registers] -filter "direction == output"]
    }
    if {!$reached} {
      stop "latency: the peak register is not reached from u_stream$index within [expr {2 * $latency_max}] register stages"
    }
    say "u_stream$index: accumulator read reaches the peak register in $stages cycles"
    lappend latencies $stages
  }
  set longest [tcl::mathfunc::max {*}$latencies]
  figure readout-latency "$longest cycles from an accumulator read to the peak register, by partition: $latencies"
  check readout-latency [expr {$longest <= $latency_max}] "$longest cycles (at most $latency_max), counted on the netlists"
} else {
  # Read the level's database
  set odb_file [readable "database" [setting CHECK_ODB]]
  if {[catch {read_db $odb_file} message]} {
    stop "cannot read $odb_file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$odb_file does not hold $level"
  }
  set micron [$block getDbUnitsPerMicron]
  say "$level from $odb_file"
  vt_mix $block $level

  # Take utilization as cells and taps with macros over the core, fill and decap left out
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  figure utilization-$level [format "%.1f%% (cells %.0f um2 and macros %.0f um2 in a core of %.0f um2), cells %.1f%% of the area beside the macros" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

  # Time the level with its parasitics at one corner
  set corner [setting CHECK_CORNER]
  if {$corner ni {slow fast}} {
    stop "CHECK_CORNER is $corner, not slow or fast"
  }
  set extra {}
  if {$level eq "fte_top"} {
    lappend extra [readable "partition view" [setting CHECK_STREAM_LIB]]
  }
  read_libraries $corner $extra
  set sdc [readable "SDC" [setting CHECK_SDC]]
  set spef [readable "SPEF" [setting CHECK_SPEF]]
  set ::clock_tree_built 1

  # Hold back the driving cell of the partition's clock port while its port registers are
  # timed, as the partition's abstract is written. At the top the clk pin is driven by the
  # top's tree, whose delay is already in the arrival there.
  set clock_drives {}
  if {$level eq "fte_stream"} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
      set clock_ports {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          lappend clock_ports [get_full_name $source]
        }
      }
      set options [lrange $args 0 end-1]
      set data_ports {}
      foreach port [lindex $args end] {
        if {[get_full_name $port] in $clock_ports} {
          lappend ::clock_drives [list $options $port]
        } else {
          lappend data_ports $port
        }
      }
      if {[llength $data_ports] > 0} {
        sdc_set_driving_cell {*}$options $data_ports
      }
    }
  }
  if {[catch {read_sdc $sdc} message]} {
    stop "read_sdc $sdc: $message"
  }
  if {$level eq "fte_stream"} {
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
  }
  if {[catch {read_spef $spef} message]} {
    stop "read_spef $spef: $message"
  }
  say "parasitics from $spef"
  set tag [dict get {slow SS fast FF} $corner]

  if {$level eq "fte_stream"} {
    # Find the port registers: the ends of paths from the data inputs and the starts of
    # paths to the outputs, as for the partition's port budgets
    set clock_pin_of {}
    foreach pin [all_registers -clock_pins] {
      if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
      }
    }
    set inputs {}
    foreach port [all_inputs -no_clocks] {
      if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] eq "X"} {
        lappend inputs $port
      }
    }
    set port_registers {}
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
      set name [get_full_name [get_cells -quiet -of_objects $pin]]
      if {[dict exists $clock_pin_of $name]} {
        dict set port_registers $name [dict get $clock_pin_of $name]
      }
    }
    if {[dict size $port_registers] == 0} {
      stop "no register on a port path"
    }

    # Take the port registers' insertion from the clk port without its driving cell
    set values {}
    dict for {name pin} $port_registers {
      lappend values [get_property $pin arrival_max_rise]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    figure clock-$level-core_clk-port-registers-$corner [format "%d pins, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps at %s, clk port without its driving cell" \
      [llength $values] $low $high $mean [expr {$high - $low}] $tag]
    set handle [open $out/port_registers_${level}_$corner.txt w]
    puts $handle [format "pins %d min %.2f mean %.2f max %.2f" [llength $values] $low $mean $high]
    close $handle

    # Put the driving cell back, and read the parasitics again, since a drive set after
    # read_spef is not timed until they are
    if {[llength $clock_drives] == 0} {
      stop "the SDC sets no driving cell on a clock port"
    }
    foreach drive $clock_drives {
      lassign $drive options port
      set_driving_cell {*}$options $port
      say "driving cell on [get_full_name $port] held back for the port registers: $options"
    }
    if {[catch {read_spef $spef} message]} {
      stop "read_spef $spef: $message"
    }
  }

  # Count the register clock pins that a clock buffer drives, which are few before the tree
  set driven 0
  set sinks 0
  set drivers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    incr sinks
    set net [$clock_pin getNet]
    if {![dict exists $drivers $net]} {
      set driver [$net getFirstOutput]
      dict set drivers $net [expr {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]}]
    }
    incr driven [dict get $drivers $net]
  }
  check clock-tree [expr {$sinks > 0 && 2 * $driven >= $sinks}] \
    "$driven of $sinks register clock pins driven by clock buffers (at least half after the tree)"

  # Take insertion delay and skew from the late rising arrival at every register clock pin
  array unset arrivals
  set partition_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *_ASAP7_75t_* $cell]} {
      set kind registers
    } elseif {$cell eq "fte_stream"} {
      set kind partition-clk-pins
      lappend partition_pins $pin
    } else {
      set kind macros
    }
    foreach clock [get_property $pin clocks] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals([get_name $clock],$kind) $arrival
      }
    }
  }
  if {[array size arrivals] == 0} {
    stop "no clock reaches a register"
  }
  foreach key [lsort [array names arrivals]] {
    lassign [split $key ,] clock kind
    set values $arrivals($key)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    figure clock-$level-$clock-$kind-$corner [format "%d pins, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps at %s" \
      [llength $values] $low $high $mean [expr {$high - $low}] $tag]
  }

  if {$level eq "fte_top"} {
    # Add the partition's own insertion to its port registers, from the partition's netlist
    # timed alone at this corner, to the arrival at each partition's clk pin
    set insertion_file [readable "partition port register insertion" [setting CHECK_STREAM_PORT_REGISTERS]]
    set handle [open $insertion_file]
    set line [gets $handle]
    close $handle
    if {![regexp {^pins (\d+) min (\S+) mean (\S+) max (\S+)$} $line -> count inner_low inner_mean inner_high]} {
      stop "cannot read $insertion_file: $line"
    }
    if {[llength $partition_pins] != 8} {
      stop "expected the clk pins of 8 partitions, found [llength $partition_pins]"
    }
    set values [lmap pin $partition_pins {get_property $pin arrival_max_rise}]
    set low [expr {[tcl::mathfunc::min {*}$values] + $inner_low}]
    set high [expr {[tcl::mathfunc::max {*}$values] + $inner_high}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $inner_mean}]
    figure clock-$level-core_clk-partition-port-registers-$corner [format "%d pins, insertion delay %.1f to %.1f ps (mean %.1f), skew %.1f ps at %s, with %.1f to %.1f ps inside the partition" \
      [expr {8 * $count}] $low $high $mean [expr {$high - $low}] $tag $inner_low $inner_high]
  }
}

# Write the figures
set name [expr {$level eq "flat" ? "design" : "${level}_$corner"}]
set handle [open $out/figures_$name.txt w]
foreach line $figures {
  puts $handle $line
}
close $handle
say "figures in $out/figures_$name.txt"

if {$failures > 0} {
  say "FAILED, $failures of $checks checks"
  exit 1
}
say "PASSED, $checks checks"
