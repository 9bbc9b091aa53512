# Functional setup guard for the top ECO

# The ECO repairs hold in shift mode, where a path that binds in the functional mode can have
# nanoseconds of setup slack. Hold buffers on such a path cost the functional mode its setup
# (-36 ps at SS in the first top ECO), so every net whose driver has less than
# FLOW_ECO_GUARD_PS of functional setup slack at SS is written out and left alone, and every
# register input pin with less than that is written to FLOW_ECO_GUARD_PINS_OUT, where the ECO
# adds no delay cells.
source $::env(FLOW_LIB)/eco.tcl
eco_load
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
