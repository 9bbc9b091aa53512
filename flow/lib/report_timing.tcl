# Slow-corner timing report of a placed database

foreach name {FLOW_TIMING_ODB FLOW_TIMING_SDC FLOW_TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_timing.tcl: $name is not set"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_TIMING_ODB)
foreach sdc $::env(FLOW_TIMING_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize setup
set out $::env(FLOW_TIMING_OUT)
file mkdir [file dirname $out]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set failing 0
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
}
set summary [format "setup at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  $::env(CORNER) [expr {$wns * 1e12}] [expr {$tns * 1e12}] $failing]
puts $summary

# Name the unit at each end of the worst paths
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_0-9]+)[./]} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# Set the path format first, because a later search frees the paths of an earlier one
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > /dev/null
set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]
set lines {}
foreach end $worst {
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  lappend lines [format "%8.1f ps  %-16s -> %-16s  %s -> %s" $slack [unit_of $start] [unit_of $stop] \
    [get_full_name $start] [get_full_name $stop]]
}

set handle [open $out.summary.txt w]
puts $handle $summary
puts $handle "\nWorst 20 endpoints (slack, start unit, end unit, start, end):"
foreach line $lines {
  puts $handle $line
}
close $handle
foreach line $lines {
  puts $line
}

# Write the 20 worst paths in full
sta::redirect_file_begin $out.paths.txt
sta::report_path_ends $worst
sta::redirect_file_end
puts "Reports: $out.summary.txt, $out.paths.txt"
