# PLL-side fence before legalization

# Put every cell of the core clock mux and the PLL clamp back into the fence east of the PLL
# ring: resizing left some of them out of the region, and the legalizer then kept them where
# global placement had put them. Repair buffers under the module's name stay free.
set block [ord::get_db_block]
set region [$block findRegion pll_side]
if {$region eq "NULL"} {
  error "fence.tcl: region pll_side is missing"
}
set members [$region getRegionInsts]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_core_clk_mux|u_pll_clamp)[./]} $name]} continue
  if {[regexp {[./](place|rebuffer|split|clone|wire|max_cap|hold)[^./]*$} $name]} continue
  if {$inst ni $members} {
    set old [$inst getRegion]
    if {$old ne "NULL"} {
      $old removeInst $inst
    }
    $region addInst $inst
    incr added
  }
}
puts "Fence pll_side: $added cells added back, [llength [$region getRegionInsts]] in all"
