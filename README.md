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

**The partition is signed off; the top is not yet.** `make signoff-stream` gives SIGNOFF
PASS for `fte_stream` (variant `base-eco`, 28 checks, runs/2026-12-23-eco-rounds.rst). The
top (`fte_top`, variant `base-eco`: its second layout after the routed-database ECO)
passes functional setup and hold, clock slew, crossings and equivalence, and misses
shift-mode hold at FF by 5.7 ps on 13 sample input paths in a sign-off run on that variant whose drc, levels and goals checks had not
finished when this was written (build/signoff/fte_top, runs/2026-12-23-eco-rounds.rst); 25
checks had passed, among them LVS, IR (1.78%), rtl, gatesim, coverage and mutants. Release 1.0 has not
been made: `make signoff` has not yet run from a clean checkout to the end.
signoff/pending lists every miss with its figure and cause.

RTL freeze is declared at commit 274afe3. From there on an RTL change needs a reason
from a report, a review finding or a failing test, and CI runs coverage at both levels.

## Targets and results

Figures are at the slow corner (SS) unless stated. The partition is its second ECO round
(variant `base-eco`, `make signoff-stream`, SIGNOFF PASS). The top is its ECO result
(variant `base-eco`, run 7 of runs/2026-12-23-eco-rounds.rst), read from `make
signoff-top`'s check lines while its drc, levels and goals checks were still running; its
DRC figure is still that of the second layout (runs/2026-12-22-top-signoff-second.rst).
Figures that rest on the SRAMs' typical-only views or on the PLL abstract are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles per offset | at most 1.05 | 1.002 (partition bench), 1.008 (top bench) | `make signoff-stream`, `make bench` |
| Partition outline | at most 28,500 um2 | 148.068 x 192.24 um, 28,465 um2, 60.9% utilization | `make signoff-stream` |
| Partition setup slack | 0 or better | +43.6 ps SS, +234.6 TT, +268.2 FF | `make signoff-stream` (variant base-eco, SIGNOFF PASS) |
| Partition hold slack | 0 or better | +27.7 SS, +14.6 TT, +8.0 FF | `make signoff-stream` |
| Partition port register skew | 5% of the period (44.4 ps) | 33.3 ps SS, 24.3 TT, 21.3 FF, 0 of 228 over | `make signoff-stream` |
| Partition IR drop | at most 1% | 0.81% VDD, 0.89% VSS | `make signoff-stream` |
| Partition slew | Liberty and SDC limits | 0 pins over | `make signoff-stream` |
| Partition DRC, LVS, power | clean | 0, pass, 43.8 mW | `make signoff-stream` |
| Top outline | at most 274,100 um2 | 609.876 x 449.28 um, 274,005 um2, 87.1% with the macros | runs/2026-12-22-top-signoff-second.rst |
| Top setup slack, func | 0 or better | 0.0 SS (lock-up latch ends, time borrowed), +0.0 TT, +81.1 FF; the latch paths into `scan_in` pass | top run above |
| Top hold slack, func | 0 or better | +7.6 SS, +7.7 TT, +4.4 FF | top run above |
| Top hold slack, shift | 0 or better | setup +1,864 ps SS; hold +7.6 SS, +4.3 TT, **-5.7 FF** (13 sample input endpoints) | top run above |
| Top clock pin slew | 60 ps at TT | pass | top run above |
| Top IR drop | at most 2% | 1.78% VDD (pass) | top run above |
| Top DRC, LVS | clean | DRC 0 on the second layout, not yet read on the ECO result; LVS pass | runs/2026-12-22-top-signoff-second.rst, top run above |
| Top power, workload | none stated | 370.0 mW | top run above |
| PLL keep-out and supply | ring clear, drop within 2% | pass, 0.36% | `make check-pll` (variant base) |
| Flat timing, both levels | 0 or better | 0.0 ps SS setup (24 lock-up latch ends at 0.0), +3.6 ps FF hold, every loaded driver annotated (PASS) | `make check-flat-timing FLOW_VARIANT=base-eco` |
| SLVT share | at most 28% | 6.1% top, 4.2% design | `make check-figures` (variant base) |
| Readout latency | at most 8 cycles | 7 cycles | `make check-figures` (variant base) |
| Coverage | 90% of lines and branches | pass at both levels | `make coverage`, `make signoff-stream` |
| Mutants | 26 of 30, 14 of 20 in control | pass at both levels | `make mutants`, `make mutants-stream` |
| Scan shift through every chain | every chain | 4 chains of the ECO partition, 16 of the top (variant base) | `make scan-sim-stream scan-sim-top` |

## Closed in this round

- Incremental routing after an ECO: it stopped with DRT-1231 (a pin without an access
  point) in every earlier attempt, because the ECO did not recompute pin access as the
  flow's global route step does. With `pin_access` before the incremental global route,
  every ECO route since finished in its first attempt with 0 violations; the router then
  reroutes the whole block (about 30 minutes on the partition, 50 on the top).
- Partition: the ECO runs in two rounds. The first (port tree, slew, hold) is routed in
  full into variant `base-eco1`; the second repairs hold and slew on the rerouted
  parasitics into `base-eco`, and splits a wire whose load breaks the slew limit on its
  extracted parasitics. Hold went from -18.4 ps at FF to +8.0, the last slew pin was
  cleared, and the partition signs off.
- Top: the lock-up latches ahead of the partitions' `scan_in` pins are clocked from the
  partitions' own clock nets (setup -120.4 ps to a pass); functional paths within 10 ps of
  failing get faster cells from a functional-mode session; shift-mode hold gets 1,188
  delay cells in front of the failing register pins, or upstream on the failing paths
  where a pin binds the functional setup (-104.0 ps at SS to a pass at SS and TT); the
  register that hung on a branch clock net moved to the nearest leaf (clock slew 77.2 ps
  to a pass); the functional SI hold miss is gone.
- `make signoff` runs in three phases (tests/run_signoff.sh), with the top's base layout
  built beside the partition's ECO rounds and sign-off.

## Open items

- Top shift-mode hold at FF: -5.7 ps on 13 paths from the sample inputs into
  `u_sample_fifo.sample_data`; the ECO left them at +8.0 ps on its estimates, and its full
  reroute moved the fabric tree. A second top round on the routed parasitics, as the
  partition has, is the next step (about an hour).
- Release 1.0 and the clean-checkout `make signoff` run, estimated at about six hours.
- The PLL and figure checks, the scan shift simulation of the top and `make handoff` have
  not run on the ECO variants; flat timing has (PASS).
- The top's sign-off run on its ECO result had not finished its drc, levels and goals
  checks at this landing, so its verdict is not recorded; its check lines also name three
  pending rows with nothing under them, which are now removed.
- The top's budgets for the partition (doc/handoff.rst) do not hold in every placement
  for the result and scan outputs' minimum delays.
- A mutant survives the partition's mutant run (an inverted clock at one correlator clock
  gate); the run passes its threshold, and no stronger test has been written for it yet.
- `NUM_HYP` stays at 8: six hypotheses gave 53,955 cells against 57,400, both twice the
  plan (specification, Sizing parameter).

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, and
Python 3 with NumPy.

The test command, which CI runs: `make ci`. It runs the model self-check, the
regeneration check of the test cases, `signoff run --only lock,design,bench` at both
levels, coverage and mutants at both levels, the four-state check and its self-test,
the partition flow through global placement with its constraint and supply checks, the
floorplan check's self-test and `signoff run --early` at both levels.

`make signoff` (tests/run_signoff.sh) rebuilds both levels to GDS, runs the ECO stages
(the partition's full reroute into `base-eco1` and its second round into `base-eco`, the
top's ECO into `base-eco`), `signoff run` at each level on the ECO results, the project's
own scripts (scan shift simulation, flat timing, PLL keep-out and supply, design figures)
and `make handoff`. The top's base layout is built while the partition's ECO and sign-off
run. It takes about six hours and runs outside CI.

Other targets: `make flow-stream-final`, `make handoff-stream`, `make flow-top-place`,
`make flow-top-route`, `make flow-top-final`, `make handoff-top`, `make check-floorplan`,
`make scan-selftest`, `make checks-selftest`, `make fourstate-selftest`, `make
mutant-proofs` and `make mutant-proofs-selftest` (the proofs behind the surviving mutants), `make cases`,
`make picture`, `make picture-stream`, `make flow-stream-eco-reroute`, `make
flow-stream-eco-round2` and `make flow-top-eco-steps` (the ECO stages), `make handoff` and `make handoff-selftest`, and `make
flow-stream-steps` and `make flow-top-steps`, which rerun named ORFS steps (FLOW_STEPS) from a
stage whose inputs are built.

Documents: doc/specification.rst, doc/interface.rst, doc/arithmetic.rst,
doc/design_review.rst, doc/integration.rst, doc/handoff.rst; runs in runs/index.rst.
