# Zaruma-FTE

Zaruma-FTE is the joint frequency and timing estimator of a millimeter-wave handset
modem, in ASAP7 at 1.125 GHz. Eight hardened stream partitions (`fte_stream`) each
correlate one receive stream against the synchronization replica at one offset per
cycle, with eight frequency hypotheses, and accumulate the magnitudes per beam and
offset in SRAM. The top (`fte_top`) decodes command packets, sums the partitions,
finds and interpolates the peak, estimates the frequency offset from the phase slope
of the segment sums, and returns report words. The PLL is a black box at the west end
of the band between the two rows of partitions.

![Routed top level](doc/figures/fte_top_routed.png)

The picture shows the routed top: eight partitions (purple), the PLL (red, west end of
the band, inside its 10 um ring) and the band logic (blue). `make picture` draws it with
`doc/figures/layout_picture.py` from `build/flow/results/asap7/fte_top/base/6_final.odb`.

The design is **not signed off**. Both levels are built to GDS and judged by a full
`signoff run` in both modes (func and shift). The top passes 25 checks, DRC, LVS, the RTL
comparison, gate simulation and its 2% IR limit among them, and fails on setup and hold
slack, one clock pin's slew, and the partition's own verdict. The partition passes DRC,
LVS, equivalence and setup, and fails on port register skew, a 2.7 ps hold miss, slew on
31 pins and its 1% IR limit. signoff/pending lists every miss with its figure.

RTL freeze is declared at commit 274afe3. From there on an RTL change needs a reason
from a report, a review finding or a failing test, and CI runs coverage at both levels.

## Targets and results

Figures are from the runs named, at the slow corner (SS) unless stated. The partition
is port tree run A (runs/2026-12-22-stream-port-tree.rst); the top is its second layout
(runs/2026-12-22-top-signoff-second.rst). Figures that rest on the SRAMs' typical-only
views or on the PLL abstract are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles per offset | at most 1.05 | 1.008 (top bench) | `make signoff-top` |
| Partition die and core | 1.3:1, 56% start | die 148.07 x 192.24 um, core 143.75 x 187.92 um, 60.8% | `make signoff-stream` |
| Partition setup slack | 0 or better | +69.3 ps SS, +237.3 TT, +279.4 FF | `make signoff-stream` |
| Partition hold slack | 0 or better | +28.6 ps SS, +12.8 TT, **-2.7 FF** (3 endpoints) | `make signoff-stream` |
| Partition port register skew | 5% of the period (44.4 ps) | **76.6 ps** SS (63 over), 70.4 TT and 67.0 FF (3 over) | `make signoff-stream` |
| Partition IR drop | at most 1% | **1.06% VDD, 1.66% VSS** | `make signoff-stream` |
| Partition slew | Liberty limits | **31 pins over** at SS | `make signoff-stream` |
| Partition DRC, LVS, power | clean | 0, pass, 43.8 mW | `make signoff-stream` |
| Top die and core | about 535 x 390 um | die 609.88 x 449.28 um, core 605.56 x 444.96 um, 87.1% with the macros | `make signoff-top` |
| Top setup slack, func | 0 or better | **-121.3 ps** SS (7 lock-up paths), +22.8 TT, +101.9 FF | `make signoff-top` |
| Top hold slack, func | 0 or better | **-3.1 SS, -2.6 TT, -4.5 FF** (1 endpoint) | `make signoff-top` |
| Top setup and hold, shift | 0 or better | setup +1,886 ps SS; hold **-99.1 ps** SS (164 endpoints) | `make signoff-top` |
| Top IR drop | at most 2% | 1.78% VDD, 1.71% VSS, 0.18% VDD_PLL | `make signoff-top` |
| Top DRC, LVS, routing | clean | 0, pass, 0 router violations | `make signoff-top` |
| Top power, workload | none stated | 369.9 mW | `make signoff-top` |
| PLL keep-out and supply | ring clear, drop within 2% | pass, 0.36% | `make check-pll` |
| Flat timing, both levels | 0 or better | **-201.3 ps** SS setup, **-4.1 ps** FF hold | `make check-flat-timing` |
| SLVT share | at most 28% | 6.1% top, 4.2% design | `make check-figures` |
| Readout latency | at most 8 cycles | 7 cycles | `make check-figures` |
| Coverage | 90% of lines and branches | pass at both levels | `make coverage` |
| Mutants | 26 of 30, 14 of 20 in control | pass at both levels | `make mutants`, `make mutants-stream` |
| Scan shift through every chain | every chain | 4 and 16 chains pass on the final netlists | `make scan-sim-stream scan-sim-top` |

## Open items
- Top setup: seven paths from lock-up latches into partitions' `scan_in` pins miss by up
  to 121 ps at SS. The latches take the band's late clock branch; clocking them from the
  partition's tap is the fix. Flat timing shows the same paths (-201 ps).
- Top shift-mode hold: 164 endpoints at the FIFO pointer synchronizers, -99 ps at SS
  (down from -276 ps), after the fabric tree was delayed by 11 buffers.
- Top func hold: one SI path, -4.5 ps at FF; one clock pin at 77 ps against 60 ps at TT.
- Partition: port register skew at SS, hold at FF, slew on 31 pins, IR drop at the port
  tree's delay chain. Port tree run B (chain ends counted, tree aimed 20 ps early, spaced
  delay cells, 30% slew margin) is the next run; its routing was stopped with no result.
- The top was built against the partition views of commit 5a04d47 (the same LEF) and
  signed off with those of run A.
- The PLL keep-out check's branch for routed wires was mended after its self-test ran,
  and has not been seen to fail on a doctored routed database.
- The partition's `NUM_HYP` stays at 8: six hypotheses gave 53,955 cells against 57,400,
  both twice the plan (specification, Sizing parameter).

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, and
Python 3 with NumPy.

The test command, which CI runs: `make ci`. It runs the model self-check, the
regeneration check of the test cases, `signoff run --only lock,design,bench` at both
levels, coverage and mutants at both levels, the four-state check and its self-test,
the partition flow through global placement with its constraint and supply checks, the
floorplan check's self-test and `signoff run --early` at both levels.

`make signoff` rebuilds both levels to GDS, runs `signoff run` at each level and the
project's own scripts (scan shift simulation, flat timing, PLL keep-out and supply,
design figures). It takes hours and runs outside CI.

Other targets: `make flow-stream-final`, `make handoff-stream`, `make flow-top-place`,
`make flow-top-route`, `make flow-top-final`, `make handoff-top`, `make check-floorplan`,
`make scan-selftest`, `make checks-selftest`, `make fourstate-selftest`, `make cases`,
`make picture`, and `make flow-stream-steps` and `make flow-top-steps`, which rerun named ORFS
steps (FLOW_STEPS) from a stage whose inputs are built. `make handoff-stream-views` and
`make handoff-top-views` collect the hand-off views in build/handoff.

Documents: doc/specification.rst, doc/interface.rst, doc/arithmetic.rst,
doc/design_review.rst, doc/integration.rst; runs in runs/index.rst.
