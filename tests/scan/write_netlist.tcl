# Netlist for the scan simulation

# Leave out cells without signal pins (taps, fillers), which have no Liberty function
read_db $::env(SCAN_NETLIST_ODB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical $master
  }
}
puts "write_netlist: leaving out [llength $physical] physical-only cell types: $physical"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST_OUT)
