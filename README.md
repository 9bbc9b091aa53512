# Zaruma-FTE

Zaruma-FTE is the joint frequency and timing estimator of a millimeter-wave handset
modem, in ASAP7 at 1.125 GHz. Eight hardened stream partitions (`fte_stream`) each
correlate one receive stream against the synchronization replica at one offset per
cycle, with eight frequency hypotheses, and accumulate the magnitudes per beam and
offset in SRAM. The top (`fte_top`) decodes command packets, sums the partitions,
finds and interpolates the peak, estimates the frequency offset from the phase slope
of the segment sums, and returns report words. The PLL is a black box at the west end
of the band between the two rows of partitions.

![Placed top level](doc/figures/fte_top_placed.png)

The picture shows the placed top: eight partitions (purple), the PLL and its keep-out
ring (red, west end of the band) and the band logic (blue). It is drawn by
`doc/figures/layout_picture.py` from `build/flow/results/asap7/fte_top/base/3_place.odb`.

The design is **not signed off**. Both levels are synthesized with scan chains stitched.
The partition is routed to GDS and has a full `signoff run` in both modes, which fails
on one open item (port register skew). The top is placed with its power grid and clock
trees, routed with no router violations and written to GDS; a sign-off run of its
layout checks passes placement, macros, grid, routing, corners, parasitics and clocks,
and misses setup on the scan ports, hold, IR drop and slew (signoff/pending).

## Targets and results

Figures are from commit f5488b1 and the runs named, at the slow corner (SS) unless stated.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles per offset | at most 1.05 | 1.002 | `make bench` (workload) |
| Partition setup slack, routed, SS | 0 or better | +57.9 ps | `make signoff-stream` |
| Partition hold slack, routed, FF | 0 or better | +4.5 ps | `make signoff-stream` |
| Partition port register skew | 5% of the period (44.4 ps) | 68.4 ps, **open** | `make signoff-stream` |
| Partition IR drop | at most 1% | 0.74% | `make signoff-stream` |
| Partition DRC, LVS | clean | 0 violations, LVS passes | `make signoff-stream` |
| Partition power, workload | none stated | 43.6 mW | `make signoff-stream` |
| Partition cells | plan 27,000; synthesized netlist at most 81,000 | 57,400 synthesized (54,319 logic), 68,545 placed | `make flow-stream-synth`, `make signoff-stream` |
| Partition size and utilization | 1.3:1, 56% start | core 143.75 x 187.92 um, 60.5% routed | `make signoff-stream` |
| Top setup slack, placed, SS | -44 ps or better | -26.1 ps, 1 endpoint (chains stitched) | `make flow-top-place` |
| Top setup slack, global route | 0 or better | -324.6 ps on scan paths timed with `scan_en` free, **open** | `make flow-top-grt`, runs/2026-12-22-top-route.rst |
| Top routing | no violations | 0 after detailed routing on M2 to M7 | `make flow-top-route` |
| Top setup slack, routed, SS | 0 or better | -185.8 ps on scan port paths, **open** | layout sign-off run, runs/2026-12-22-top-final.rst |
| Top hold slack, routed, FF | 0 or better | -17.7 ps, 80 SI endpoints, **open** | the same run |
| Top IR drop | at most 2% | 5.38% VDD, 5.16% VSS, **open** | the same run |
| Top clocks (tree, slew, port skew) | signoff limits | pass | the same run |
| Top's own cells | plan 16,000; at most 48,000 | 32,841 (30,429 without buffers) | `make flow-top-synth` |
| Top die | about 535 x 390 um | 610 x 449 um | `make flow-top-floorplan` |
| SLVT share | at most 28% | 8.8% partition, 11.3% top (synthesis) | `make flow-stream-synth`, `make flow-top-synth` |
| Readout latency | at most 8 cycles | 7 cycles | RTL, and counted on the placed netlists (`make check-figures`) |
| Bench on RTL | all runs pass | 12 of 12 at both levels | `make bench`, `make bench-stream` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; partition 28 of 30 and 18 of 20 | `make mutants`, `make mutants-stream` |
| Four-state reset check | no unknown control output | 15 passed, 0 failed | `make fourstate` |
| Scan shift through every chain | every chain | partition 4 chains, top 16 chains pass on the placed netlists of variant scan | `make scan-sim-stream scan-sim-top FLOW_VARIANT=scan` |

Figures that rest on the SRAMs' typical-only views or on the PLL abstract are
estimates. The top's figures come from the partition's placed or routed abstract.

## Open items
- Partition port register skew, 68.4 ps against 44.4 ps (signoff/pending).
- Top: setup misses on the scan port paths (-185.8 ps), hold at FF (-17.7 ps), IR drop
  (5.38%), 62 slew misses at the clock muxes' select pins, and 25 reserved command bits
  not yet listed as unread inputs. Its hand-off views and the full `signoff run` (design,
  bench, equivalence, crossings, DRC, LVS and the rest) have not been run on this layout.
- PLL keep-out (review finding R2): on the placed top with a trial global route,
  `make check-pll` found the core VDD straps crossing the ring on M5 to M9 and `scan_clk`
  routed through the ring on M2 and M3. Not yet fixed.
- Flat timing, the PLL supply check and the design figures have not yet run on final
  databases (`make checks`); their self-test passed on doctored inputs.
- Top equivalence: the RTL links the partitions' scan pins directly, while the layout puts
  lock-up latches and top flops between them; not yet judged by `signoff run`.
- The partition's `NUM_HYP` stays at 8: six hypotheses gave 53,955 cells against 57,400,
  both twice the plan (specification, Sizing parameter).
- RTL freeze is not declared yet.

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
`make scan-selftest`, `make checks-selftest`, `make fourstate-selftest`, `make cases`.

Documents: doc/specification.rst, doc/interface.rst, doc/arithmetic.rst,
doc/design_review.rst, doc/integration.rst; runs in runs/index.rst.
