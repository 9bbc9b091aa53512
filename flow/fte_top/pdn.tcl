# Top power grid

source [file join [file dirname [info script]] bumps.tcl]

# Check that the bump map fits this floorplan
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
  error "pdn.tcl: u_pll is missing"
}
set body [$pll getBBox]
set pll_x [expr {([$body xMin] + [$body xMax]) / 2.0 / $micron}]
set pll_y [expr {([$body yMin] + [$body yMax]) / 2.0 / $micron}]
lassign $bump_die die_width die_height
lassign $bump_pll_centre map_pll_x map_pll_y
if {abs([$die xMax] / double($micron) - $die_width) > 0.01 || abs([$die yMax] / double($micron) - $die_height) > 0.01
    || abs($pll_x - $map_pll_x) > 0.01 || abs($pll_y - $map_pll_y) > 0.01} {
  error [format "pdn.tcl: the bump map is for a %.3f x %.3f die with the PLL at %.3f %.3f, not %.3f x %.3f with %.3f %.3f" \
    $die_width $die_height $map_pll_x $map_pll_y [$die xMax]/$micron [$die yMax]/$micron $pll_x $pll_y]
}

# Connect supplies; the PLL has its own VDD_PLL and shares VSS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# Put the M9 straps under every bump pad, two of each net: VDD 6 um west and 2 um east of the
# pad centre, VSS 2 um west and 6 um east. pdngen counts a stripe offset to the first strap's
# centre.
set core_left [expr {double([$core xMin]) / $micron}]
set strap_width 1.6
set strap_pitch 8.0
set first_vss [expr {[lindex $bump_origin 0] - 2.0}]
while {$first_vss - $strap_pitch - $strap_width / 2 >= $core_left} {
  set first_vss [expr {$first_vss - $strap_pitch}]
}
set m9_offset [expr {$first_vss - $core_left}]
set m9_spacing [expr {$strap_pitch / 2 - $strap_width}]

# Build the core grid from the band's rails to the M8 and M9 mesh under the bumps. M6 and M7
# cross the partitions and join their M5 supply pins. They run at a 2.7 um pitch, where the
# signal wires need little of them: at 10.8 um each partition dropped 5% of the supply.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $m9_spacing -pitch $strap_pitch -offset 3.0 \
  -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $m9_spacing -pitch $strap_pitch -offset $m9_offset \
  -nets {VSS VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts wider than pdngen's default arrays, which break the
# via spacing rules of those layers
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M5 supply pins from M6
define_pdn_grid -name partition -voltage_domains CORE -macro -cells fte_stream -grid_over_boundary
add_pdn_connect -grid partition -layers {M5 M6}

# Strap VDD_PLL and VSS over the PLL body on M9, in the core grid's slots: VDD_PLL where the core
# has VDD and VSS where it has VSS. The core straps stop 1 um short of the PLL, and
# pll_supply.tcl cuts the core VDD out of the 10 um ring.
set pll_left [expr {double([$body xMin]) / $micron}]
set pll_offset [expr {$first_vss - $pll_left}]
while {$pll_offset - $strap_width / 2 < 0} {
  set pll_offset [expr {$pll_offset + $strap_pitch}]
}
define_pdn_grid -name pll -voltage_domains CORE -macro -instances {u_pll} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid pll -layer M9 -width $strap_width -spacing $m9_spacing -pitch $strap_pitch -offset $pll_offset \
  -nets {VSS VDD_PLL}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
