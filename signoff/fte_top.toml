# Top sign-off configuration
include = "signoff/fte_top.limits.toml"
design = "designs/fte_top.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/fte_top/$variant/1_synth.v"
odb = "build/flow/results/asap7/fte_top/$variant/6_final.odb"
gds = "build/flow/results/asap7/fte_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fte_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte_top_shift.sdc"]

[[macro]]
name = "fte_stream"
lef = "build/flow/results/asap7/fte_stream/$variant/fte_stream.lef"
gds = "build/flow/results/asap7/fte_stream/$variant/6_final.gds"
lib = { slow = "build/flow/results/asap7/fte_stream/$variant/fte_stream_ss.lib", typical = "build/flow/results/asap7/fte_stream/$variant/fte_stream_tt.lib", fast = "build/flow/results/asap7/fte_stream/$variant/fte_stream_ff.lib" }

[[macro]]
name = "fte_pll"
lef = "views/pll/fte_pll.lef"
lib = { slow = "views/pll/fte_pll_ss.lib", typical = "views/pll/fte_pll_tt.lib", fast = "views/pll/fte_pll_ff.lib" }
model = ["tb/fte_pll_model.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# PLL reference jitter allowance, as for the fabric clock
[[timing.clock]]
name = "ref_clk"
modes = ["func"]
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]
load_ff = 10

# In the functional mode nothing reads the scan outputs; the SDC gives them a
# nominal budget under a one-period set_max_delay
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cmd_valid"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cmd_data*"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rpt_ready"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cmd_ready"
modes = ["shift"]
output_ns = [0.0, 1.0]
load_ff = 10

[[timing.port]]
name = "rpt_valid"
modes = ["shift"]
output_ns = [0.0, 1.0]
load_ff = 10

[[timing.port]]
name = "rpt_data*"
modes = ["shift"]
output_ns = [0.0, 1.0]
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are inserted after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lock-up latches where a chain changes clock tree or crosses a partition edge; transparent while the clock is low"

[[coverage.exclude]]
module = "magnitude"
text = ["shifted[16] ? 16'hffff"]
reason = "every tap of a segment is at most 256 in magnitude, so a hypothesis is at most 8 x 16 x 256 = 32,768 and larger + 3/8 smaller stays below 36,000; no input sets bit 16 of the estimate"

[[coverage.exclude]]
module = "search_seq"
text = ["end else if (!estimate_busy) begin"]
reason = "the estimator ends a partition's seven pairs about 120 cycles after its send, within the 128-cycle send slot, so it is idle whenever the estimate drain ends"

[[coverage.exclude]]
module = "search_seq"
text = ["default: begin"]
reason = "the state register is reset to IDLE and loaded only with its 13 named states"

[[coverage.exclude]]
module = "freq_estimator"
text = ["default: begin"]
reason = "the state register is reset to IDLE and loaded only with its 12 named states"

[[coverage.exclude]]
module = "timing_interp"
text = ["default: begin"]
reason = "the state register is reset to IDLE and loaded only with its 3 named states"
