# Functional setup guard for the top ECO

# The ECO repairs hold in shift mode, where a path that binds in the functional mode can have
# nanoseconds of setup slack. Hold buffers on such a path cost the functional mode its setup
# (-36 ps at SS in the first top ECO), so every net whose driver has less than
# FLOW_ECO_GUARD_PS of functional setup slack at SS is written out and left alone, and every
# register input pin with less than that is written to FLOW_ECO_GUARD_PINS_OUT, where the ECO
# adds no delay cells.
source $::env(FLOW_LIB)/eco.tcl
eco_load

# Functional setup within FLOW_ECO_SETUP_MARGIN: cells on those paths are sized up or swapped to
# a faster threshold voltage (no buffers, no new nets), and the swaps are written to
# FLOW_ECO_SWAPS_OUT for the ECO session, which reads the shift-mode constraints, to repeat.
# A full reroute moved one reduce-tree path of the first routed top ECO to -0.08 ps.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
eco_summary "functional"
# The ECO clocks the lock-up latches ahead of the partitions' scan inputs again, so their paths
# are left out here. The swaps need the router's incremental state (else swapMaster crashes).
set_false_path -to [get_pins u_stream*/scan_in*]
eco_start_routing
repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -repair_tns 100 -verbose
set handle [open $::env(FLOW_ECO_SWAPS_OUT) w]
puts $handle "# Cells swapped for the functional setup, from $::env(FLOW_ECO_ODB)"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco_guard.tcl: setup repair added $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters $name]} {
    puts $handle "$name $master"
    puts "eco: functional setup: $name [dict get $masters $name] -> $master"
    incr count
  }
}
close $handle
eco_summary "functional sized"
puts "eco: $count cells swapped for the functional setup, written to $::env(FLOW_ECO_SWAPS_OUT)"
set handle [open $::env(FLOW_ECO_GUARD_OUT) w]
puts $handle "# Nets with less than $::env(FLOW_ECO_GUARD_PS) ps of functional setup slack at SS, from $::env(FLOW_ECO_ODB)"
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq "NULL"} continue
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < $::env(FLOW_ECO_GUARD_PS)} {
    puts $handle [$net getName]
    incr count
  }
}
close $handle
puts "eco: $count nets under $::env(FLOW_ECO_GUARD_PS) ps of functional setup slack written to $::env(FLOW_ECO_GUARD_OUT)"

set handle [open $::env(FLOW_ECO_GUARD_PINS_OUT) w]
puts $handle "# Register input pins with less than $::env(FLOW_ECO_GUARD_PS) ps of functional setup slack at SS, from $::env(FLOW_ECO_ODB)"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $::env(FLOW_ECO_GUARD_PS)} {
      puts $handle "[$inst getName]/[[$iterm getMTerm] getName]"
      incr count
    }
  }
}
close $handle
puts "eco: $count register input pins under $::env(FLOW_ECO_GUARD_PS) ps of functional setup slack written to $::env(FLOW_ECO_GUARD_PINS_OUT)"
