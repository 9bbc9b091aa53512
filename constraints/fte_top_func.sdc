# Zaruma-FTE top, functional mode

# The core clock starts at the PLL output pin, its source.
create_clock -name core_clk -period 888.9 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# PLL reference
create_clock -name ref_clk -period 6510.4 [get_ports ref_clk]
set_clock_uncertainty -setup 60 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls at their functional values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is idle in the functional mode, and both clock muxes deselect it.
set_case_analysis 0 [get_ports scan_clk]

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
set fabric [at_mean_arrival fabric_clk]
set core [at_mean_arrival core_clk]

# samples from the decimator
set_input_delay {*}$fabric -max 800 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {smp_valid smp_data[*]}]

# commands and report flow control from the sequencer
set_input_delay {*}$fabric -max 1100 [get_ports {cmd_valid cmd_data[*] rpt_ready}]
set_input_delay {*}$fabric -min 0 [get_ports {cmd_valid cmd_data[*] rpt_ready}]

# command ready and reports
set_output_delay {*}$fabric -max 1000 [get_ports {cmd_ready rpt_valid rpt_data[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {cmd_ready rpt_valid rpt_data[*]}]

# Nothing drives or reads the scan pins in this mode: scan_in is static and
# scan_out follows the last flop of its chain. They are bounded by one core
# period with no hold check, and scan_out keeps a nominal 100 ps outside.
# scan_in takes no reference pin, since the bound ignores clock latency and the
# pin's latency would otherwise count against it.
set_input_delay -clock core_clk 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 100 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay 888.9 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# resets, asynchronous
set_input_delay -clock fabric_clk 0 [get_ports {fabric_rst_n core_rst_n}]

# Both reset inputs assert the synchronizers asynchronously and release through two
# stages, so bound their wires by one core period and skip removal.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {fabric_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {fabric_rst_n core_rst_n}]

# The core and fabric clocks are asynchronous. Every crossing goes through Gray
# pointers or two-flop synchronizers, so bound each one by one core period and skip
# hold.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Lock is asynchronous and reaches only synchronizers (the fabric lock flag and the
# core reset), so bound it by one core period and skip hold and removal.
set_max_delay 888.9 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]

# The PLL control pins are quasi-static: the divider changes only while pll_reset is
# set, and the PLL samples nothing on a clock. The pins get a setup-only output delay
# so that paths end there, and one fabric period keeps each register change ahead of
# the next one.
set_output_delay -clock fabric_clk -max 0 [get_pins {u_pll/div_word[*] u_pll/pll_enable u_pll/pll_reset}]
set_max_delay 2000 -ignore_clock_latency -through [get_pins {u_pll/div_word[*] u_pll/pll_enable u_pll/pll_reset}]
