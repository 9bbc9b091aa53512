# Top global routing settings

# Route the core clock trunk, the H-tree, the column taps and the scan clock trunk at double
# spacing. Double width broke the rectangle-only rule where these wires meet a via or a
# partition pin on M3 and M5, and detailed routing did not clear those markers.
create_ndr -name clock_trunk -spacing {*2} -width {*1}
set trunk_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {(^|/)(core_clk_(trunk[0-9]+|west|east|tap[0-3])|scan_clk_trunk[0-9]+)_[0-9]+$} [$inst getName] \
      -> prefix name]} continue
  lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  if {$name eq "core_clk_trunk0"} {
    lappend trunk_nets [[[$inst findITerm A] getNet] getName]
  }
}
if {[llength $trunk_nets] == 0} {
  error "global_route.tcl: no clock trunk buffers found"
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "Clock trunk rule on [llength $trunk_nets] nets"
