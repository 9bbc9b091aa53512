# Stream partition sign-off configuration
include = "signoff/fte_stream.limits.toml"
design = "designs/fte_stream.json"

[vars]
variant = "base-eco"

[files]
synth = "build/flow/results/asap7/fte_stream/$variant/1_synth.v"
odb = "build/flow/results/asap7/fte_stream/$variant/6_final.odb"
gds = "build/flow/results/asap7/fte_stream/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fte_stream_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte_stream_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the partition is tested where it stands, inside the top's bench
[[macro]]
name = "fte_pll"
model = ["tb/fte_pll_model.v"]

# tester budget in shift mode, 20% of the scan period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# partition budget, one set for all eight placements (specification, Partition port budget)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [-0.02, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[coverage.exclude]]
module = "magnitude"
text = ["shifted[16] ? 16'hffff"]
reason = "every tap of a segment is at most 256 in magnitude, so a hypothesis is at most 8 x 16 x 256 = 32,768 and larger + 3/8 smaller stays below 36,000; no input sets bit 16 of the estimate"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's port list carries test_mode as the architecture gives it; the clock gates take scan_en as their test enable, and the top's clock muxes select scan_clk, so nothing inside the partition reads it"
