# Zaruma-FTE top, scan shift mode

# scan clock, through both clock muxes to every register
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls at their shift values.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clocks low during shift. The muxes deselect the
# fabric clock, and the clamp keeps the PLL in reset.
set_case_analysis 0 [get_ports {fabric_clk ref_clk}]

# The clamp holds the PLL in reset, so lock stays low.
set_case_analysis 0 [get_pins u_pll/lock]

# drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# chains, with 20% of the period for the tester
set_input_delay {*}$outside -max 1000 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 1000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# The tester drives every other pin too. In test mode the reset synchronizers pass
# the reset pins straight through, so they are timed like the rest.
set inputs [get_ports {fabric_rst_n core_rst_n smp_valid smp_data[*] cmd_valid cmd_data[*] rpt_ready}]
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {cmd_ready rpt_valid rpt_data[*]}]
set_output_delay {*}$outside -max 1000 $outputs
set_output_delay {*}$outside -min 0 $outputs
