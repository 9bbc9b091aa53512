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

**Neither level is signed off, and release 1.0 has not gone out.** One `make signoff` run
from a clean checkout of commit 8f9e306 ran to the end in 6 h 13 min
(runs/2026-12-23-release.rst, rows in runs/signoff.csv). It gave SIGNOFF FAIL for
`fte_stream` (hold -2.1 ps at FF on 2 correlator paths, port register skew 53.9 ps against
44.4 ps at SS) and SIGNOFF FAIL for `fte_top` (one scan-chain end that makes a crossing
without a qualifier, and the partition's verdict under `levels`). The top's own timing passed
in both modes (setup 0.0 ps at the lock-up latch ends, hold +1.2 ps at FF), and so did its
DRC, LVS and IR drop (1.79%). The partition that an earlier run signed off had been built on
a netlist synthesized before the RTL freeze, so that pass does not stand. `signoff run
--release` was not run. signoff/pending lists every miss with its figure and cause; the flow
changes for the partition's misses are recorded in runs/2026-12-23-eco-drift.rst and have
not been routed yet.

RTL freeze is declared at commit 274afe3. From there on an RTL change needs a reason
from a report, a review finding or a failing test, and CI runs coverage at both levels.

## Targets and results

The table below gives the figures of the working build (partition variant `base-eco` on a
netlist synthesized before the RTL freeze, top ECO run 7), which the clean-checkout run
above supersedes where they differ; runs/2026-12-23-release.rst gives that run's figures.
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

- The partition's misses in the clean-checkout run (hold -2.1 ps at FF, port skew 53.9 ps).
  The ECO now delays early port registers' clock pins and repairs hold with 12 ps (commit
  620c0a5); a trial of its first round brought every port register within 32.4 ps at SS on
  its estimates, and its routed run was stopped by the out-of-memory killer.
- The top's scan chain 12 ends on a sample FIFO memory register, which the crossing check
  fails; the stitch must keep fabric FIFO memories off chain ends.
- Top ECO: a margin for paths between the core and fabric trees fixed shift-mode hold on
  the working build but cost functional setup, because the guard list cannot see the ECO's
  own cells (runs 9 and 10, runs/2026-12-23-eco-drift.rst); the flow keeps the rule of
  8f9e306. In that rule the per-path margin of a guarded pin reads the path's end instead
  of its start, so such a pin's paths from input ports get only the base margin.
- The PLL and figure checks did not run in the clean-checkout run, since `make checks`
  stops at the failing flat timing check (hold -2.1 ps at FF, the partition's miss).
- The top's budgets for the partition (doc/handoff.rst) do not hold in every placement
  for the result and scan outputs' minimum delays.
- Four drawn mutants survive the partition's mutant run, which passes its thresholds:
  three rest on properties that `make mutant-proofs` proves, and one changes only a timing
  that the specification gives as a range (specification, Surviving mutants).
- `NUM_HYP` stays at 8: six hypotheses gave 53,955 cells against 57,400, both twice the
  plan (specification, Sizing parameter).

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, and
Python 3 with NumPy, and SymbiYosys (sby) for the mutant proofs.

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
