# Top power grid

# Connect supplies; the PLL has its own VDD_PLL and shares VSS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# Build the core grid from the band's rails to the M8 and M9 mesh under the bumps. M6 and M7
# cross the partitions and join their M5 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 3.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 3.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M5 supply pins from M6
define_pdn_grid -name partition -voltage_domains CORE -macro -cells fte_stream -grid_over_boundary
add_pdn_connect -grid partition -layers {M5 M6}

# Strap VDD_PLL and VSS over the PLL on M9, apart from the core grid
define_pdn_grid -name pll -voltage_domains CORE -macro -instances {^u_pll$} -halo {10 10 10 10}
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -nets {VDD_PLL VSS}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
