# Timing of a routed block at both corners

foreach name {CORNERS FLOW_TIMING_ODB FLOW_TIMING_SPEF FLOW_TIMING_SDC FLOW_TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route_timing.tcl: $name is not set"
  }
}
foreach name {FLOW_TIMING_ODB FLOW_TIMING_SPEF} {
  if {![file exists $::env($name)]} {
    error "route_timing.tcl: $::env($name) is missing"
  }
}

# Read both corners' libraries, the block and its constraints
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_TIMING_ODB)

# Annotate each corner on its own. With one read_spef for both, fast-corner hold was a few ps
# off the sign-off figure.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_TIMING_SPEF)
}
set ::clock_tree_built 1
foreach sdc $::env(FLOW_TIMING_SDC) {
  read_sdc $sdc
}

# Summarize each corner
set out $::env(FLOW_TIMING_OUT)
file mkdir [file dirname $out]
set lines {}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [sta::worst_slack_scene $scene max]
  set hold [sta::worst_slack_scene $scene min]
  set tns [sta::total_negative_slack_scene_cmd $scene max]
  lappend lines [format "%-5s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps" $corner \
    [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
}
set handle [open $out.summary.txt w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle

# Write the worst paths of each kind
sta::redirect_file_begin $out.paths.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "Reports: $out.summary.txt, $out.paths.txt"
