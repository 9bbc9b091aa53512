# Flat timing across both levels

set failures 0

proc say {message} {
  puts "flat_timing: $message"
  flush stdout
}

proc fail {name detail} {
  global failures
  say "FAIL $name: $detail"
  incr failures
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

# Read the settings
set corner [setting CHECK_CORNER]
if {$corner ni {slow fast}} {
  stop "CHECK_CORNER is $corner, not slow or fast"
}
set stream_netlist [readable "partition netlist" [setting CHECK_STREAM_NETLIST]]
set top_netlist [readable "top netlist" [setting CHECK_TOP_NETLIST]]
set sdc [readable "top SDC" [setting CHECK_SDC]]
set out [setting CHECK_OUT]
file mkdir $out

# Check every SPEF before the long reads, so that a missing one stops the run at once
set spef_missing 0
set top_spef [setting CHECK_TOP_SPEF]
set stream_spef [setting CHECK_STREAM_SPEF]
foreach {name path} [list "top SPEF" $top_spef "partition SPEF" $stream_spef] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail missing-spef "$name $path does not exist or is empty"
    incr spef_missing
  }
}
if {$spef_missing} {
  stop "$spef_missing SPEF files missing, nothing timed"
}
say "corner $corner, SDC $sdc"
say "netlists $top_netlist and $stream_netlist"

# Read the cell libraries of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $corner]
set pll_tag [dict get {slow ss fast ff} $corner]
set libraries {}
foreach vt {L SL R} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries [readable "ASAP7 library" $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib \
  [readable "PLL view" views/pll/fte_pll_${pll_tag}.lib]
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "read_liberty $library: $message"
  }
}
say "read [llength $libraries] libraries at $tag"

# Link the top with the partition netlist in place of its abstract
foreach netlist [list $stream_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {[catch {link_design fte_top} message]} {
  stop "link_design fte_top: $message"
}
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "fte_stream"} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_stream0 u_stream1 u_stream2 u_stream3 u_stream4 u_stream5 u_stream6 u_stream7}} {
  stop "expected u_stream0 to u_stream7 as fte_stream, found: $partitions"
}
foreach partition $partitions {
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    stop "$partition is empty: the partition netlist did not link"
  }
}
say "linked fte_top with [llength $partitions] partitions as netlists"

# Read the top's functional SDC with propagated clocks. It is read before the parasitics,
# because a load set after read_spef is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc: $message"
}

# The top's SDC names no SRAM, so give the partition SDC's 10% derate to the SRAMs'
# typical-only views here too.
foreach master {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# Read the parasitics: the top's, then the partition's once for each placement
say "reading $top_spef"
if {[catch {read_spef $top_spef} message]} {
  stop "read_spef $top_spef: $message"
}
foreach partition $partitions {
  say "reading $stream_spef for $partition"
  if {[catch {read_spef -path $partition $stream_spef} message]} {
    stop "read_spef -path $partition $stream_spef: $message"
  }
}

# List the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set listed(unannotated) {}
set listed(partial) {}
set bare_loads {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> found(unannotated)]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> found(partial)]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend listed($section) $name
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial"} {
    lappend bare_loads $name
  } elseif {[string trim $line] ne ""} {
    stop "cannot read report_parasitic_annotation: $line"
  }
}
foreach section {unannotated partial} {
  if {![info exists found($section)] || $found($section) != [llength $listed($section)]} {
    stop "report_parasitic_annotation lists [llength $listed($section)] $section drivers against its own count"
  }
}

# A driver whose net reaches no load carries no wire and needs no parasitics. These are the
# tree builder's load cells, whose outputs are left open, and input ports that nothing reads.
proc has_load {pin} {
  set iterator [$pin connected_pin_iterator]
  set loaded 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set loaded 1
      break
    }
  }
  $iterator finish
  return $loaded
}

set open_outputs {}
set unread_ports {}
set missing {}
foreach name $listed(unannotated) {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "report_parasitic_annotation lists $name, which is not a pin or port"
  }
  if {[has_load $pin]} {
    lappend missing $name
  } elseif {[$pin is_top_level_port]} {
    lappend unread_ports $name
  } else {
    lappend open_outputs $name
  }
}
set unannotated [llength $missing]
set partial [llength $listed(partial)]
set loadless [expr {[llength $open_outputs] + [llength $unread_ports]}]

# Write the lists
set annotation_file $out/flat_${corner}.unannotated.txt
set handle [open $annotation_file w]
foreach {title names} [list "Drivers with a load and no parasitics" $missing \
    "Drivers partly annotated" $listed(partial) \
    "Cell outputs without a load" $open_outputs \
    "Input ports that nothing reads" $unread_ports] {
  puts $handle "$title: [llength $names]"
  foreach name $names {
    puts $handle "  $name"
  }
}
close $handle

say "$loadless drivers without parasitics reach no load and need none: [llength $open_outputs] cell outputs\
  ([join [lrange $open_outputs 0 2] {, }] ...) and [llength $unread_ports] input ports\
  ([join [lrange $unread_ports 0 2] {, }] ...)"
if {$unannotated > 0 || $partial > 0} {
  fail unannotated "$unannotated drivers with a load have no parasitics, $partial are partly annotated\
    with [llength $bare_loads] loads bare ([join [lrange [concat $missing $listed(partial)] 0 4] {, }] ..., list in $annotation_file)"
} else {
  say "PASS annotation: every driver with a load has parasitics"
}

# Name the level at each end of a path
proc level_of {pin} {
  if {[regexp {^(u_stream[0-7])/} [get_full_name $pin] -> partition]} {
    return $partition
  }
  return top
}

# Compare the core clock's arrival at the top's registers and at the partitions' registers
array unset arrivals
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"core_clk" ni $clocks} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals([expr {[level_of $pin] eq "top" ? "top" : "partitions"}]) $arrival
  }
}
say "read the core clock arrival at every register"
set clock_lines {}
foreach side {top partitions} {
  if {![info exists arrivals($side)]} {
    stop "core_clk reaches no register in the $side"
  }
  set values $arrivals($side)
  lappend clock_lines [format "core_clk at the %s registers: %d pins, %.1f to %.1f ps (mean %.1f)" \
    [dict get {top top's partitions partitions'} $side] \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Time the corner's check
set check [dict get {slow max fast min} $corner]
set kind [dict get {slow setup fast hold} $corner]
say "timing $kind at $tag"
set worst [sta::worst_slack_cmd $check]
set total [sta::total_negative_slack_cmd $check]
if {$worst >= 1e29} {
  stop "no constrained $kind path"
}
# An endpoint fails below zero slack. A lock-up latch end that borrows time reads exactly
# zero; those are counted apart, as the verdict below rests on the worst slack.
set failing 0
set at_zero 0
foreach end [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  if {[get_property $end slack] < 0} {
    incr failing
  } else {
    incr at_zero
  }
}
say [format "worst %s slack %.1f ps, %d failing endpoints, %d at zero slack" $kind [expr {$worst * 1e12}] $failing $at_zero]

# Set the path format first, and write the paths before any other search frees them
report_checks -path_delay $check -group_path_count 1 -fields {slew cap fanout} -digits 1 > /dev/null
set worst_ends [lrange [find_timing_paths -path_delay $check -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
set lines {}
foreach end $worst_ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  lappend lines [format "%8.1f ps  %-9s -> %-9s  %s -> %s" [get_property $end slack] \
    [level_of $start] [level_of $finish] [get_full_name $start] [get_full_name $finish]]
}
sta::redirect_file_begin $out/flat_${corner}.paths.txt
sta::report_path_ends $worst_ends
sta::redirect_file_end
set summary [format "%s at %s: worst %.1f ps, total negative %.1f ps, %d failing endpoints, %d at zero slack" \
  $kind $tag [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing $at_zero]

# Write the summary and the worst paths
set handle [open $out/flat_${corner}.summary.txt w]
puts $handle $summary
puts $handle "drivers with a load and no parasitics: $unannotated, partly annotated: $partial, without a load: $loadless"
foreach line $clock_lines {
  puts $handle $line
}
puts $handle "\nWorst 20 endpoints (slack, start level, end level, start, end):"
foreach line $lines {
  puts $handle $line
}
close $handle
say $summary
foreach line $clock_lines {
  say $line
}
foreach line [lrange $lines 0 9] {
  say "  $line"
}
say "reports in $out/flat_${corner}.summary.txt and flat_${corner}.paths.txt"

if {$worst < 0} {
  fail $kind-slack [format "worst %s slack %.1f ps at %s" $kind [expr {$worst * 1e12}] $tag]
} else {
  say [format "PASS %s-slack: worst %.1f ps at %s" $kind [expr {$worst * 1e12}] $tag]
}

if {$failures > 0} {
  say "FAILED at $tag, $failures checks"
  exit 1
}
say "PASSED at $tag"
