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

The design is **not signed off**. It has been synthesized, made scan-ready (scan flops,
chains not yet stitched) and placed at both levels. Clock trees, routing, GDS and the
full `signoff run` are the next work.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput, cycles per offset | at most 1.05 | 1.008 | bench run workload, `make bench`, commit dd5b14d |
| Partition placed setup slack, SS | -44 ps or better | +174.3 ps | `make flow-stream-place`, commit dd5b14d |
| Top placed setup slack, SS | -44 ps or better | +10.6 ps | `make flow-top-place`, commit dd5b14d |
| Partition cells (synthesis) | plan 27,000 | 57,400 (54,320 without buffers) | `make flow-stream-synth`, commit dd5b14d |
| Top's own cells (synthesis) | plan 16,000 | 32,841 (30,429 without buffers) | `make flow-top-synth`, commit dd5b14d |
| SLVT share | at most 28% | 8.8% partition, 11.3% top | the same runs |
| Partition size and utilization | 1.3:1, 56% | 143.75 x 187.92 um core, 55.7% | `make flow-stream-floorplan` |
| Top die | about 535 x 390 um | 610 x 449 um | `make flow-top-floorplan` |
| Readout latency | at most 8 cycles | 7 cycles | RTL simulation, see doc/specification.rst |
| Bench on RTL | 12 runs pass | 12 of 12 pass | `make bench` |
| Mutants | 85% of 30 | 83.3% (25 of 30), open | `make mutants` |
| Four-state reset check | no unknown control output | 14 passed, 0 failed | `make fourstate` |

Figures that rest on the SRAMs' typical-only views or on the PLL abstract are
estimates. Nothing has been routed, so no DRC, IR drop, hold or power figure exists yet.

## Open items
- `NUM_HYP` is 8. The partition measured 44,812 cells at 8 and 42,548 at 6 with the
  same quick synthesis script; the rule to pick the value nearest 27,000 points to 6,
  which has not been carried out yet. The planned sizes in the specification are to be
  corrected with the measured figures above.
- Mutants: 25 of 30 caught (signoff/pending).
- The shift-mode SDC is checked by the early sign-off run only, because OpenSTA
  passes no edge through an ICG whose SE is held at 1.
- Scan chains, clock trees, power grid analysis, routing, GDS, hand-off views, flat
  timing, the keep-out and PLL supply scripts: not built yet.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, and
Python 3 with NumPy.

The test command, which CI runs: `make ci`. It runs the model self-check, the
regeneration check of the test cases, `signoff run --only lock,design,bench` at both
levels, the mutants, the four-state check, the partition flow through global placement
with its constraint and supply checks, the floorplan check's self-test and
`signoff run --early` at both levels.

Other targets: `make flow-stream-place`, `make flow-stream-abstract`,
`make flow-top-place`, `make check-floorplan`, `make cases`.

Documents: doc/specification.rst, doc/interface.rst, doc/arithmetic.rst,
doc/design_review.rst, doc/integration.rst; runs in runs/index.rst.
