# Top clock tree report

foreach name {FLOW_CLOCK_CORNER FLOW_CLOCK_ODB FLOW_CLOCK_SDC FLOW_CLOCK_OUT FLOW_STREAM_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_clock_report.tcl: $name is not set"
  }
}
if {![file exists $::env(FLOW_CLOCK_ODB)]} {
  error "top_clock_report.tcl: $::env(FLOW_CLOCK_ODB) is missing"
}

# Read one corner in a session of its own, then the database and its parasitics
set corner $::env(FLOW_CLOCK_CORNER)
set corners [dict create WC {WC_NLDM_LIB_FILES ss} TC {TC_NLDM_LIB_FILES tt} BC {BC_NLDM_LIB_FILES ff}]
if {![dict exists $corners $corner]} {
  error "top_clock_report.tcl: corner $corner is not one of [dict keys $corners]"
}
lassign [dict get $corners $corner] libraries suffix
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set stream_liberty [file join $::env(FLOW_STREAM_VIEWS) fte_stream_$suffix.lib]
foreach library [concat $::env($libraries) $stream_liberty views/pll/fte_pll_$suffix.lib] {
  read_liberty $library
}
read_db $::env(FLOW_CLOCK_ODB)
set spef [env_var_or_empty FLOW_CLOCK_SPEF]
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "top_clock_report.tcl: $spef is missing"
  }
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
foreach sdc $::env(FLOW_CLOCK_SDC) {
  read_sdc $sdc
}
set block [ord::get_db_block]
puts "top_clock_report: $::env(FLOW_CLOCK_ODB) at $corner, parasitics $parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Read the partition's clock-pin-to-register latency of one corner from its Liberty view
proc top_partition_latency {liberty kind} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n    \}} $text -> clk_pin]} {
    error "top_clock_report.tcl: no pin clk in $liberty"
  }
  set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"} $kind]
  if {![regexp $pattern $clk_pin -> latency]} {
    error "top_clock_report.tcl: pin clk in $liberty has no ${kind}_clock_tree_path"
  }
  return $latency
}

proc top_arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

# Name the branch of the core tree that clocks a register: the first buffer called
# core_clk_band<column> or core_clk_centre<column> above its clock pin
proc top_branch_of {pin} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    if {[regexp {core_clk_(band[0-3]|centre[0-3])_[0-9]+$} [$driver getName] -> branch]} {
      return $branch
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc top_stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# Sort the clock pins: partition clk pins, core registers and fabric registers
set partition_pins {}
for {set index 0} {$index < 8} {incr index} {
  lappend partition_pins [sta::find_pin u_stream$index/clk]
}
set core_pins {}
set fabric_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {[get_full_name $pin] ni [lmap partition $partition_pins {get_full_name $partition}]} {
    lappend core_pins $pin
  }
}
foreach pin [all_registers -clock_pins -clock fabric_clk] {
  lappend fabric_pins $pin
}

# Find the registers on port paths: the ends of the input paths and the starts of the output paths
set port_registers {}
set inputs [get_ports {smp_valid smp_data[*] cmd_valid cmd_data[*] rpt_ready}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
set outputs [get_ports {cmd_ready rpt_valid rpt_data[*]}]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set fabric_names [lmap pin $fabric_pins {get_full_name $pin}]
set port_pins {}
foreach name [lsort -unique $port_registers] {
  set index [lsearch -exact $fabric_names $name/CLK]
  if {$index >= 0} {
    lappend port_pins [lindex $fabric_pins $index]
  }
}

set lines {}
lappend lines [format "Registers: %d core, %d fabric, %d fabric registers on port paths" \
  [llength $core_pins] [llength $fabric_pins] [llength $port_pins]]
set latency_min [top_partition_latency $stream_liberty min]
set latency_max [top_partition_latency $stream_liberty max]
lappend lines "Corner $corner, partition clk pin to register latency $latency_min to $latency_max ps"
# insertion delay and skew of the core clock
lassign [top_stats [top_arrivals $core_pins]] low mean high
lappend lines [format "  core_clk top registers      insertion %6.1f / %6.1f / %6.1f ps (min/mean/max), skew %5.1f ps" \
  $low $mean $high [expr {$high - $low}]]
set partition_arrivals [top_arrivals $partition_pins]
lassign [top_stats $partition_arrivals] low mean high
lappend lines [format "  core_clk partition clk pins insertion %6.1f / %6.1f / %6.1f ps, skew %5.1f ps" \
  $low $mean $high [expr {$high - $low}]]
lappend lines [format "  core_clk partition registers (pins plus latency) %6.1f to %6.1f ps" \
  [expr {$low + $latency_min}] [expr {$high + $latency_max}]]

# band registers of each column against the partitions' registers, and the centre registers
foreach pin $core_pins {
  lappend branch_pins([top_branch_of $pin]) $pin
}
for {set column 0} {$column < 4} {incr column} {
  if {![info exists branch_pins(band$column)]} {
    lappend lines "  column $column: no register on branch core_clk_band$column"
    continue
  }
  set pins $branch_pins(band$column)
  lassign [top_stats [top_arrivals $pins]] low mean high
  set pin_mean [expr {([lindex $partition_arrivals $column] + [lindex $partition_arrivals [expr {$column + 4}]]) / 2}]
  lappend lines [format "  column %d: %4d band registers at %6.1f ps (spread %5.1f), partition registers at %6.1f ps, offset %+6.1f ps" \
    $column [llength $pins] $mean [expr {$high - $low}] [expr {$pin_mean + $latency_max}] \
    [expr {$mean - $pin_mean - $latency_max}]]
}
for {set column 0} {$column < 4} {incr column} {
  if {[info exists branch_pins(centre$column)]} {
    set pins $branch_pins(centre$column)
    lassign [top_stats [top_arrivals $pins]] low mean high
    lappend lines [format "  centre %d: %4d registers at %6.1f ps (spread %5.1f)" $column [llength $pins] $mean \
      [expr {$high - $low}]]
  }
}
if {[info exists branch_pins()]} {
  lappend lines "  [llength $branch_pins()] core registers on no branch of the tree"
}

# clock slew at the register and partition clock pins
set slew 0.0
foreach pin [concat $core_pins $partition_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
lappend lines [format "  core_clk worst clock pin slew %.1f ps" $slew]

# fabric clock and its port registers
lassign [top_stats [top_arrivals $fabric_pins]] low mean high
lappend lines [format "  fabric_clk registers         insertion %6.1f / %6.1f / %6.1f ps, skew %5.1f ps" \
  $low $mean $high [expr {$high - $low}]]
if {[llength $port_pins] > 0} {
  lassign [top_stats [top_arrivals $port_pins]] low mean high
  lappend lines [format "  fabric_clk port registers    %6.1f / %6.1f / %6.1f ps, %+5.1f / %+5.1f ps from the mean" \
    $low $mean $high [expr {$low - $mean}] [expr {$high - $mean}]]
}


# Count the hold buffers that repair added, and those of them that feed a partition input
set hold 0
set hold_boundary 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr hold
  set queue [list [[$inst findITerm Y] getNet]]
  set boundary 0
  while {[llength $queue] > 0 && !$boundary} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] getName] eq "fte_stream"} {
        set boundary 1
      } elseif {[regexp {^hold[0-9]+$} [$load getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  incr hold_boundary $boundary
}
lappend lines "Hold buffers added by repair: $hold, $hold_boundary of them on paths into a partition"

set out $::env(FLOW_CLOCK_OUT)
file mkdir [file dirname $out]
set handle [open $out a]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
puts "Report: $out"
