# Stream partition pins

# Keep every signal pin on the south edge from 65 um to the east end, so that the pins of
# u_stream0 and u_stream4 stay clear of the PLL keep-out at the top
set pin_start 65.0
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_end [expr {double([$die xMax]) / $micron}]

set pin_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK RESET SCAN}} {
    lappend pin_names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $pin_names -region bottom:$pin_start-$pin_end
puts "Pins: [llength $pin_names] on the south edge from $pin_start to $pin_end um"
