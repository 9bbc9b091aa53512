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
hold = { scan_en = 0, test_mode = 0, "u_stream*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are inserted after synthesis; a partition's scan inputs reach only the SI pins of its scan flops, which take D while scan_en is 0, so they are held at 0 for the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lock-up latches where a chain changes clock tree or crosses a partition edge; transparent while the clock is low"

[[allow]]
what = "unread_input"
names = ["cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "bits 59:35 of a command packet are unused by every opcode; the interface (Command packets) says that unused bits should be 0 and are ignored"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_frontend.u_command_fifo.read_binary[2]", "u_cmd_frontend.u_command_fifo.read_gray", "u_cmd_frontend.u_command_fifo.write_binary[2]", "u_cmd_frontend.u_command_fifo.write_gray", "u_config_regs.rejected_windows_gray", "u_pll.lock", "u_report_backend.u_report_fifo.read_binary[3]", "u_report_backend.u_report_fifo.read_gray", "u_report_backend.u_report_fifo.write_binary[3]", "u_report_backend.u_report_fifo.write_gray", "u_sample_fifo.u_sample_fifo.read_binary[3]", "u_sample_fifo.u_sample_fifo.read_gray", "u_sample_fifo.u_sample_fifo.write_binary[3]", "u_sample_fifo.u_sample_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, the rejected-window Gray count and the PLL lock, each into a two-stage synchronizer; synthesis shares a pointer's top bit between its binary and Gray registers, since the two are equal"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_reset_ctrl.u_fabric_reset_sync.stage", "u_reset_ctrl.u_power_on_reset_sync.stage"]
reason = "fabric reset pin, asserted asynchronously and released through the fabric and power-on reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.u_core_reset_sync.stage", "u_reset_ctrl.u_power_on_reset_sync.stage"]
reason = "core reset pin, asserted asynchronously and released through the core and power-on reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_pll.lock", "u_reset_ctrl.u_core_reset_sync.stage[17]", "u_reset_ctrl.u_fabric_reset_sync.stage[1]"]
reason = "the core reset is held until the PLL locks and the fabric is out of reset; each source asserts the other domain's synchronizer asynchronously and releases it through its stages"

[[crossing]]
scheme = "qualified"
from = ["u_report_backend.u_report_fifo.memory", "u_sample_fifo.u_sample_fifo.memory", "u_cmd_frontend.u_command_fifo.memory"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_*"]
to = ["u_stream*.scan_in"]
reason = "scan shift path through a lock-up latch into a partition chain; it carries data only in shift mode, where every register takes scan_clk, and the partition's scan flops select their functional input while scan_en is 0"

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

# Supply feed points for the drop analysis, written by make top-power-sources
# from the bump map (flow/fte_top/bumps.tcl)
[power]
# Feed points of the bump map in flow/fte_top/bumps.tcl (40.0 um pitch, 16.0 um pads)
sources.VDD = [
  ["M9", 74.160, 24.656],
  ["M9", 66.160, 24.656],
  ["M9", 154.160, 24.656],
  ["M9", 146.160, 24.656],
  ["M9", 234.160, 24.656],
  ["M9", 226.160, 24.656],
  ["M9", 314.160, 24.656],
  ["M9", 306.160, 24.656],
  ["M9", 394.160, 24.656],
  ["M9", 386.160, 24.656],
  ["M9", 474.160, 24.656],
  ["M9", 466.160, 24.656],
  ["M9", 554.160, 24.656],
  ["M9", 546.160, 24.656],
  ["M9", 34.160, 64.656],
  ["M9", 26.160, 64.656],
  ["M9", 114.160, 64.656],
  ["M9", 106.160, 64.656],
  ["M9", 194.160, 64.656],
  ["M9", 186.160, 64.656],
  ["M9", 274.160, 64.656],
  ["M9", 266.160, 64.656],
  ["M9", 354.160, 64.656],
  ["M9", 346.160, 64.656],
  ["M9", 434.160, 64.656],
  ["M9", 426.160, 64.656],
  ["M9", 514.160, 64.656],
  ["M9", 506.160, 64.656],
  ["M9", 594.160, 64.656],
  ["M9", 586.160, 64.656],
  ["M9", 74.160, 104.656],
  ["M9", 66.160, 104.656],
  ["M9", 154.160, 104.656],
  ["M9", 146.160, 104.656],
  ["M9", 234.160, 104.656],
  ["M9", 226.160, 104.656],
  ["M9", 314.160, 104.656],
  ["M9", 306.160, 104.656],
  ["M9", 394.160, 104.656],
  ["M9", 386.160, 104.656],
  ["M9", 474.160, 104.656],
  ["M9", 466.160, 104.656],
  ["M9", 554.160, 104.656],
  ["M9", 546.160, 104.656],
  ["M9", 34.160, 144.656],
  ["M9", 26.160, 144.656],
  ["M9", 114.160, 144.656],
  ["M9", 106.160, 144.656],
  ["M9", 194.160, 144.656],
  ["M9", 186.160, 144.656],
  ["M9", 274.160, 144.656],
  ["M9", 266.160, 144.656],
  ["M9", 354.160, 144.656],
  ["M9", 346.160, 144.656],
  ["M9", 434.160, 144.656],
  ["M9", 426.160, 144.656],
  ["M9", 514.160, 144.656],
  ["M9", 506.160, 144.656],
  ["M9", 594.160, 144.656],
  ["M9", 586.160, 144.656],
  ["M9", 74.160, 184.656],
  ["M9", 66.160, 184.656],
  ["M9", 154.160, 184.656],
  ["M9", 146.160, 184.656],
  ["M9", 234.160, 184.656],
  ["M9", 226.160, 184.656],
  ["M9", 314.160, 184.656],
  ["M9", 306.160, 184.656],
  ["M9", 394.160, 184.656],
  ["M9", 386.160, 184.656],
  ["M9", 474.160, 184.656],
  ["M9", 466.160, 184.656],
  ["M9", 554.160, 184.656],
  ["M9", 546.160, 184.656],
  ["M9", 114.160, 224.656],
  ["M9", 106.160, 224.656],
  ["M9", 194.160, 224.656],
  ["M9", 186.160, 224.656],
  ["M9", 274.160, 224.656],
  ["M9", 266.160, 224.656],
  ["M9", 354.160, 224.656],
  ["M9", 346.160, 224.656],
  ["M9", 434.160, 224.656],
  ["M9", 426.160, 224.656],
  ["M9", 514.160, 224.656],
  ["M9", 506.160, 224.656],
  ["M9", 594.160, 224.656],
  ["M9", 586.160, 224.656],
  ["M9", 74.160, 264.656],
  ["M9", 66.160, 264.656],
  ["M9", 154.160, 264.656],
  ["M9", 146.160, 264.656],
  ["M9", 234.160, 264.656],
  ["M9", 226.160, 264.656],
  ["M9", 314.160, 264.656],
  ["M9", 306.160, 264.656],
  ["M9", 394.160, 264.656],
  ["M9", 386.160, 264.656],
  ["M9", 474.160, 264.656],
  ["M9", 466.160, 264.656],
  ["M9", 554.160, 264.656],
  ["M9", 546.160, 264.656],
  ["M9", 34.160, 304.656],
  ["M9", 26.160, 304.656],
  ["M9", 114.160, 304.656],
  ["M9", 106.160, 304.656],
  ["M9", 194.160, 304.656],
  ["M9", 186.160, 304.656],
  ["M9", 274.160, 304.656],
  ["M9", 266.160, 304.656],
  ["M9", 354.160, 304.656],
  ["M9", 346.160, 304.656],
  ["M9", 434.160, 304.656],
  ["M9", 426.160, 304.656],
  ["M9", 514.160, 304.656],
  ["M9", 506.160, 304.656],
  ["M9", 594.160, 304.656],
  ["M9", 586.160, 304.656],
  ["M9", 74.160, 344.656],
  ["M9", 66.160, 344.656],
  ["M9", 154.160, 344.656],
  ["M9", 146.160, 344.656],
  ["M9", 234.160, 344.656],
  ["M9", 226.160, 344.656],
  ["M9", 314.160, 344.656],
  ["M9", 306.160, 344.656],
  ["M9", 394.160, 344.656],
  ["M9", 386.160, 344.656],
  ["M9", 474.160, 344.656],
  ["M9", 466.160, 344.656],
  ["M9", 554.160, 344.656],
  ["M9", 546.160, 344.656],
  ["M9", 34.160, 384.656],
  ["M9", 26.160, 384.656],
  ["M9", 114.160, 384.656],
  ["M9", 106.160, 384.656],
  ["M9", 194.160, 384.656],
  ["M9", 186.160, 384.656],
  ["M9", 274.160, 384.656],
  ["M9", 266.160, 384.656],
  ["M9", 354.160, 384.656],
  ["M9", 346.160, 384.656],
  ["M9", 434.160, 384.656],
  ["M9", 426.160, 384.656],
  ["M9", 514.160, 384.656],
  ["M9", 506.160, 384.656],
  ["M9", 594.160, 384.656],
  ["M9", 586.160, 384.656],
  ["M9", 74.160, 424.656],
  ["M9", 66.160, 424.656],
  ["M9", 154.160, 424.656],
  ["M9", 146.160, 424.656],
  ["M9", 234.160, 424.656],
  ["M9", 226.160, 424.656],
  ["M9", 314.160, 424.656],
  ["M9", 306.160, 424.656],
  ["M9", 394.160, 424.656],
  ["M9", 386.160, 424.656],
  ["M9", 474.160, 424.656],
  ["M9", 466.160, 424.656],
  ["M9", 554.160, 424.656],
  ["M9", 546.160, 424.656],
]
sources.VSS = [
  ["M9", 38.160, 24.656],
  ["M9", 30.160, 24.656],
  ["M9", 118.160, 24.656],
  ["M9", 110.160, 24.656],
  ["M9", 198.160, 24.656],
  ["M9", 190.160, 24.656],
  ["M9", 278.160, 24.656],
  ["M9", 270.160, 24.656],
  ["M9", 358.160, 24.656],
  ["M9", 350.160, 24.656],
  ["M9", 438.160, 24.656],
  ["M9", 430.160, 24.656],
  ["M9", 518.160, 24.656],
  ["M9", 510.160, 24.656],
  ["M9", 598.160, 24.656],
  ["M9", 590.160, 24.656],
  ["M9", 78.160, 64.656],
  ["M9", 70.160, 64.656],
  ["M9", 158.160, 64.656],
  ["M9", 150.160, 64.656],
  ["M9", 238.160, 64.656],
  ["M9", 230.160, 64.656],
  ["M9", 318.160, 64.656],
  ["M9", 310.160, 64.656],
  ["M9", 398.160, 64.656],
  ["M9", 390.160, 64.656],
  ["M9", 478.160, 64.656],
  ["M9", 470.160, 64.656],
  ["M9", 558.160, 64.656],
  ["M9", 550.160, 64.656],
  ["M9", 38.160, 104.656],
  ["M9", 30.160, 104.656],
  ["M9", 118.160, 104.656],
  ["M9", 110.160, 104.656],
  ["M9", 198.160, 104.656],
  ["M9", 190.160, 104.656],
  ["M9", 278.160, 104.656],
  ["M9", 270.160, 104.656],
  ["M9", 358.160, 104.656],
  ["M9", 350.160, 104.656],
  ["M9", 438.160, 104.656],
  ["M9", 430.160, 104.656],
  ["M9", 518.160, 104.656],
  ["M9", 510.160, 104.656],
  ["M9", 598.160, 104.656],
  ["M9", 590.160, 104.656],
  ["M9", 78.160, 144.656],
  ["M9", 70.160, 144.656],
  ["M9", 158.160, 144.656],
  ["M9", 150.160, 144.656],
  ["M9", 238.160, 144.656],
  ["M9", 230.160, 144.656],
  ["M9", 318.160, 144.656],
  ["M9", 310.160, 144.656],
  ["M9", 398.160, 144.656],
  ["M9", 390.160, 144.656],
  ["M9", 478.160, 144.656],
  ["M9", 470.160, 144.656],
  ["M9", 558.160, 144.656],
  ["M9", 550.160, 144.656],
  ["M9", 38.160, 184.656],
  ["M9", 30.160, 184.656],
  ["M9", 118.160, 184.656],
  ["M9", 110.160, 184.656],
  ["M9", 198.160, 184.656],
  ["M9", 190.160, 184.656],
  ["M9", 278.160, 184.656],
  ["M9", 270.160, 184.656],
  ["M9", 358.160, 184.656],
  ["M9", 350.160, 184.656],
  ["M9", 438.160, 184.656],
  ["M9", 430.160, 184.656],
  ["M9", 518.160, 184.656],
  ["M9", 510.160, 184.656],
  ["M9", 598.160, 184.656],
  ["M9", 590.160, 184.656],
  ["M9", 30.160, 212.656],
  ["M9", 38.160, 212.656],
  ["M9", 78.160, 224.656],
  ["M9", 70.160, 224.656],
  ["M9", 158.160, 224.656],
  ["M9", 150.160, 224.656],
  ["M9", 238.160, 224.656],
  ["M9", 230.160, 224.656],
  ["M9", 318.160, 224.656],
  ["M9", 310.160, 224.656],
  ["M9", 398.160, 224.656],
  ["M9", 390.160, 224.656],
  ["M9", 478.160, 224.656],
  ["M9", 470.160, 224.656],
  ["M9", 558.160, 224.656],
  ["M9", 550.160, 224.656],
  ["M9", 38.160, 264.656],
  ["M9", 30.160, 264.656],
  ["M9", 118.160, 264.656],
  ["M9", 110.160, 264.656],
  ["M9", 198.160, 264.656],
  ["M9", 190.160, 264.656],
  ["M9", 278.160, 264.656],
  ["M9", 270.160, 264.656],
  ["M9", 358.160, 264.656],
  ["M9", 350.160, 264.656],
  ["M9", 438.160, 264.656],
  ["M9", 430.160, 264.656],
  ["M9", 518.160, 264.656],
  ["M9", 510.160, 264.656],
  ["M9", 598.160, 264.656],
  ["M9", 590.160, 264.656],
  ["M9", 78.160, 304.656],
  ["M9", 70.160, 304.656],
  ["M9", 158.160, 304.656],
  ["M9", 150.160, 304.656],
  ["M9", 238.160, 304.656],
  ["M9", 230.160, 304.656],
  ["M9", 318.160, 304.656],
  ["M9", 310.160, 304.656],
  ["M9", 398.160, 304.656],
  ["M9", 390.160, 304.656],
  ["M9", 478.160, 304.656],
  ["M9", 470.160, 304.656],
  ["M9", 558.160, 304.656],
  ["M9", 550.160, 304.656],
  ["M9", 38.160, 344.656],
  ["M9", 30.160, 344.656],
  ["M9", 118.160, 344.656],
  ["M9", 110.160, 344.656],
  ["M9", 198.160, 344.656],
  ["M9", 190.160, 344.656],
  ["M9", 278.160, 344.656],
  ["M9", 270.160, 344.656],
  ["M9", 358.160, 344.656],
  ["M9", 350.160, 344.656],
  ["M9", 438.160, 344.656],
  ["M9", 430.160, 344.656],
  ["M9", 518.160, 344.656],
  ["M9", 510.160, 344.656],
  ["M9", 598.160, 344.656],
  ["M9", 590.160, 344.656],
  ["M9", 78.160, 384.656],
  ["M9", 70.160, 384.656],
  ["M9", 158.160, 384.656],
  ["M9", 150.160, 384.656],
  ["M9", 238.160, 384.656],
  ["M9", 230.160, 384.656],
  ["M9", 318.160, 384.656],
  ["M9", 310.160, 384.656],
  ["M9", 398.160, 384.656],
  ["M9", 390.160, 384.656],
  ["M9", 478.160, 384.656],
  ["M9", 470.160, 384.656],
  ["M9", 558.160, 384.656],
  ["M9", 550.160, 384.656],
  ["M9", 38.160, 424.656],
  ["M9", 30.160, 424.656],
  ["M9", 118.160, 424.656],
  ["M9", 110.160, 424.656],
  ["M9", 198.160, 424.656],
  ["M9", 190.160, 424.656],
  ["M9", 278.160, 424.656],
  ["M9", 270.160, 424.656],
  ["M9", 358.160, 424.656],
  ["M9", 350.160, 424.656],
  ["M9", 438.160, 424.656],
  ["M9", 430.160, 424.656],
  ["M9", 518.160, 424.656],
  ["M9", 510.160, 424.656],
  ["M9", 598.160, 424.656],
  ["M9", 590.160, 424.656],
]
sources.VDD_PLL = [
  ["M9", 26.160, 236.656],
  ["M9", 34.160, 236.656],
]
