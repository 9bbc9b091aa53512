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
log_cmd detailed_placement

# Leave the scan enable free in the flow, so that it gets its buffer tree and the shift paths
# into SI get hold repair. Under case analysis placement took it for a constant and left it
# unbuffered on every scan flop. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Repair slew and capacitance, then setup and hold at every corner, then legalize the new
# cells and join their supplies
log_cmd estimate_parasitics -placement
repair_design_helper
log_cmd estimate_parasitics -placement
repair_timing_helper
log_cmd detailed_placement
check_placement -verbose
global_connect

log_cmd estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
