# Clock tree preparation

# Estimate clock wires as M5, where the tree is routed. The platform's clock estimate of
# 51 ohm/um against M5's 19 ohm/um overstates the tree's insertion delay.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their net. The tree builder would put them on a macro tree of
# their own, clocked well ahead of the registers, which costs hold buffers on every SRAM
# path. clock_finish.tcl hangs them on the register tree once it is built.
set macro_masters [env_var_or_empty FLOW_CLOCK_MACRO_MASTERS]
set ::flow_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set matched 0
  foreach pattern $macro_masters {
    if {[string match $pattern [$master getName]]} { set matched 1 }
  }
  if {!$matched} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::flow_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock_prepare: [llength $::flow_macro_clocks] macro clock pins taken off the tree"

# Take the port registers off the clock; clock_finish.tcl gives them a tree of their own
if {[env_var_exists_and_non_empty FLOW_PORT_TREE_SKIP]} {
  source [file dirname [info script]]/port_clock_tree.tcl
  port_tree_detach
}
