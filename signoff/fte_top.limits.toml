# Top: limits from the Zaruma-FTE implementation specification

kind = "block"
kit = "asap7"

# planned size of the top's own logic 16,000 cells, with room for synthesis settings
cells = 32000

# core clock from the PLL, 1.125 GHz; setup uncertainty includes 15 ps of PLL jitter
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# fabric clock, 500 MHz, asynchronous to the core clock
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# PLL reference, 153.6 MHz, to the PLL only
[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 6.5104

# scan shift, 200 MHz from the test pin, muxed past the PLL
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.060]

# sample bus from the adjacent decimator
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# commands from the farther sequencer
[[timing.port]]
name = "cmd_valid"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cmd_data*"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# report flow control comes from the same sequencer as the commands
[[timing.port]]
name = "rpt_ready"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# results
[[timing.port]]
name = "cmd_ready"
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rpt_valid"
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rpt_data*"
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the top's share of the 3% core rail drop, and the PLL supply's own limit
[limits]
ir_drop_pct = 2.0

# the top routes on M1 to M7
[routing]
top_layer = "M7"

# PLL, 5 mA from its 0.7 V supply
[power]
macro_mw.fte_pll = 3.5

# throughput: core cycles per offset in a partition, sustained across slots
[[goal]]
figure = "bench_offset_cycles"
max = 1.05

# outline at RTL freeze: two rows of four partitions at their frozen outline, channels of at
# most 8 um and the band that the PLL's ring sets, 609.88 x 449.28 um
[[goal]]
figure = "die_area_um2"
max = 274100
