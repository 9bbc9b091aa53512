# Synthesized cell count

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

set total 0
set macros 0
set buffers 0
set inverters 0
set flops 0
set gates 0
set ties 0
set area 0.0
array set vt {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    incr macros
    continue
  }
  incr total
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    incr vt($flavor)
  }
  switch -glob -- $name {
    BUF* - HB* { incr buffers }
    INV* { incr inverters }
    DFF* - SDF* - ASYNC_DFF* { incr flops }
    ICG* { incr gates }
    TIE* { incr ties }
  }
}
set micron [$block getDbUnitsPerMicron]
set area [expr {$area / $micron / $micron}]
set logic [expr {$total - $buffers}]

puts "Cell count of [$block getName]"
puts [format "  cells %d, logic cells without buffers %d, buffers %d" $total $logic $buffers]
puts [format "  flops %d, clock gates %d, inverters %d, ties %d, macros %d" $flops $gates $inverters $ties $macros]
puts [format "  cell area %.1f um2" $area]
puts [format "  Vt: LVT %d, SLVT %d (%.1f%%), RVT %d" $vt(L) $vt(SL) [expr {100.0 * $vt(SL) / max($total, 1)}] $vt(R)]
