# Stream partition: limits from the Zaruma-FTE implementation specification

kind = "block"
kit = "asap7"

# planned size 27,000 cells, with room for synthesis settings
cells = 54000

# core clock, 1.125 GHz; setup uncertainty includes 15 ps of PLL jitter
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# scan shift, 200 MHz from the test pin
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.060]

# the partition's share of the 3% core rail drop; the top takes the other 2%
[limits]
ir_drop_pct = 1.0

# partitions route on M1 to M5 and leave M6 and above to the top
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power estimates from abstract models
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2

# outline at RTL freeze: 1.3:1 portrait at 56% starting utilization of the frozen netlist
# with its five SRAMs, 148.07 x 192.24 um
[[goal]]
figure = "die_area_um2"
max = 28500
