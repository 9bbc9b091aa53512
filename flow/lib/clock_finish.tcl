# Clock tree completion and timing repair

foreach name {FLOW_BLOCK_SDC} {
  if {![env_var_exists_and_non_empty $name]} {
    error "clock_finish.tcl: $name is not set"
  }
}
set block [ord::get_db_block]

# Find the buffers of the register tree under each original clock net, and their leaf nets
proc flow_leaf_buffers {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
          foreach sink [$output getITerms] {
            set sink_master [[[$sink getInst] getMaster] getName]
            if {[string match SDF* $sink_master] || [string match *DFF* $sink_master]} {
              lappend leaves $inst
              break
            }
          }
        }
      }
    }
  }
  return $leaves
}

# Hang each macro clock pin on the nearest leaf of the register tree
set hung 0
foreach entry $::flow_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach buffer [flow_leaf_buffers $root] {
    set box [$buffer getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock_finish.tcl: no register tree leaf under $net_name for $inst_name/$pin_name"
  }
  set leaf_net [[$best findITerm Y] getNet]
  $iterm connect $leaf_net
  incr hung
  puts [format "clock_finish: %s/%s on %s, driver %s %.1f um away" $inst_name $pin_name \
    [$leaf_net getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
puts "clock_finish: $hung macro clock pins on the register tree"

# Read the constraints again with the tree built, so that the port budgets count from the
# registers' mean clock arrival and every clock is propagated
log_cmd estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(FLOW_BLOCK_SDC) {
  log_cmd read_sdc $sdc
}

# Leave the scan enable free from here on, so that its net gets a buffer tree and the shift
# paths into SI get hold repair. Placement left it unbuffered because its case analysis made
# it a constant. The sign-off modes hold it by case analysis again.
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}

# Give the port registers their own tree, delayed to the others' mean arrival
if {[env_var_exists_and_non_empty FLOW_PORT_TREE_SKIP]} {
  port_tree_attach
}

# Repair slew and capacitance, then setup and hold at both corners, then legalize the new
# cells and join their supplies
repair_design_helper
repair_timing_helper
log_cmd detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree
log_cmd estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
