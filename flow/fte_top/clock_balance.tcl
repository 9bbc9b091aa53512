# Core clock balance and timing repair

foreach name {FLOW_TOP_BLOCK_SDC FLOW_STREAM_VIEWS} {
  if {![env_var_exists_and_non_empty $name]} {
    error "clock_balance.tcl: $name is not set"
  }
}
set block [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_L

# Read the partition's clock-pin-to-register latency at the slow corner from its Liberty view.
# The rising edge clocks every register, so the rise value of max_clock_tree_path is taken.
proc top_partition_latency {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n    \}} $text -> clk_pin]} {
    error "clock_balance.tcl: no pin clk in $liberty"
  }
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"} \
      $clk_pin -> latency]} {
    error "clock_balance.tcl: pin clk in $liberty has no max_clock_tree_path"
  }
  return $latency
}

proc top_mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [get_property [sta::find_pin $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay a branch by a chain of small buffers ahead of its first buffer until its registers'
# mean arrival is within half a buffer of the target, and return the count and the arrival.
# The chain drives the branch buffer and any clone of it that repair made.
proc top_delay_branch {branch pins target cell} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  regexp {core_clk_[a-z]+[0-9]?} [$branch getName] name
  set input [$branch findITerm A]
  lassign [$input getAvgXY] found x y
  set added 0
  set step 0.0
  set arrival [top_mean_arrival $pins]
  while {$arrival < $target && ($added == 0 || $target - $arrival > $step / 2)} {
    set loads {}
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp "${name}_\[0-9\]+\$" [[$iterm getInst] getName]]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron - 1.08 * ($added + 1)}]]
    insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins $loads \
      -location $location -buffer_name ${name}_delay${added}_ -net_name ${name}_delay${added}_
    incr added
    set previous $arrival
    set arrival [top_mean_arrival $pins]
    set step [expr {$arrival - $previous}]
    if {$added > 60} {
      error "clock_balance.tcl: $name still [expr {$target - $arrival}] ps short after 60 buffers"
    }
  }
  return [list $added $arrival]
}

# Read the constraints again with the tree built, so that clocks are propagated and the port
# budgets count from the registers' mean clock arrival
log_cmd estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(FLOW_TOP_BLOCK_SDC) {
  log_cmd read_sdc $sdc
}

# Clock each column's band and centre registers with the partitions' own registers: tap
# arrival at the partition clk pins plus the partition's internal latency
set latency [top_partition_latency [file join $::env(FLOW_STREAM_VIEWS) fte_stream_ss.lib]]
puts [format "clock_balance: partition clk pin to register latency %.1f ps at SS" $latency]
for {set column 0} {$column < 4} {incr column} {
  set pins [list u_stream$column/clk u_stream[expr {$column + 4}]/clk]
  set target [expr {[top_mean_arrival $pins] + $latency}]
  foreach kind {band centre} {
    set buffer [lindex [set ::top_${kind}_buffers] $column]
    set pins [set ::top_${kind}_pins($column)]
    lassign [top_delay_branch $buffer $pins $target $delay_cell] added arrival
    puts [format "clock_balance: column %d target %.1f ps, %d %s registers at %.1f ps after %d delay buffers" \
      $column $target [llength $pins] $kind $arrival $added]
  }
}

# Delay the fabric tree to the core registers' mean arrival in shift mode, where scan_clk
# clocks both through their muxes and every crossing between the two is timed. The same
# delay stands in the functional mode, where the fabric ports count from the fabric
# registers' own mean.
proc top_tree_registers {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[top_is_repeater $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [top_pin_name $iterm]
      }
    }
  }
  return $pins
}
set fabric_mux [top_find_inst {^u_fabric_clk_mux[./]u_clock_select$}]
set fabric_root [[$fabric_mux findITerm Y] getNet]
set fabric_pins [top_tree_registers $fabric_root]
if {[llength $fabric_pins] == 0} {
  error "clock_balance.tcl: no register under [$fabric_root getName]"
}
set core_pins {}
for {set column 0} {$column < 4} {incr column} {
  lappend core_pins {*}$::top_band_pins($column) {*}$::top_centre_pins($column)
}
set_case_analysis 1 [get_ports test_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_probe -period 5000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set target [top_mean_arrival $core_pins]
set arrival [top_mean_arrival $fabric_pins]
lassign [$fabric_mux getLocation] fabric_x fabric_y
set micron [$block getDbUnitsPerMicron]
set added 0
set step 0.0
while {$arrival < $target && ($added == 0 || $target - $arrival > $step / 2)} {
  insert_buffer -buffer_cell $delay_cell -net [$fabric_root getName] \
    -location [list [expr {double($fabric_x) / $micron}] [expr {double($fabric_y) / $micron - 1.08 * ($added + 1)}]] \
    -buffer_name fabric_clk_delay${added}_ -net_name fabric_clk_delay${added}_
  incr added
  set previous $arrival
  set arrival [top_mean_arrival $fabric_pins]
  set step [expr {$arrival - $previous}]
  if {$added > 60} {
    error "clock_balance.tcl: the fabric tree is still [expr {$target - $arrival}] ps short after 60 buffers"
  }
}
puts [format "clock_balance: shift mode, %d fabric registers at %.1f ps against the core registers' %.1f ps after %d delay buffers" \
  [llength $fabric_pins] $arrival $target $added]
delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports test_mode]

# Delay both reset inputs by four buffers. In shift mode they count from the mean clock
# arrival, and their release missed removal at the reset synchronizers by up to 61 ps.
foreach port {core_rst_n fabric_rst_n} {
  set net [[$block findBTerm $port] getNet]
  lassign [[$block findBTerm $port] getFirstPinLocation] found port_x port_y
  for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell $delay_cell -net [$net getName] \
      -location [list [expr {double($port_x) / $micron - 4.0}] [expr {double($port_y) / $micron}]] \
      -buffer_name ${port}_delay${stage}_ -net_name ${port}_delay${stage}_
  }
}
log_cmd detailed_placement

# Leave the scan enable free in the flow, so that it gets its buffer tree and the shift paths
# into SI get hold repair. Under case analysis placement took it for a constant and left it
# unbuffered on every scan flop. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Repair slew and capacitance, then setup and hold at every corner, then legalize the new
# cells and join their supplies
log_cmd estimate_parasitics -placement
# Free the test mode for the slew repair too: under case analysis its net to both clock muxes
# and the PLL clamp went unbuffered across the band (1.4 ns of slew).
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
log_cmd estimate_parasitics -placement
repair_timing_helper
log_cmd detailed_placement
check_placement -verbose
global_connect

log_cmd estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
