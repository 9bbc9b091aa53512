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

The picture shows the routed top: eight partitions (purple) with their SRAMs drawn in them
(`fakeram_256x128` green, `fakeram_256x64` orange), the PLL (red) at the west end of the
band inside its 10 um keep-out ring (yellow), and the band logic (blue). `make picture`
draws it with `doc/figures/layout_picture.py` from the routed top and partition databases
of variant `base-eco` (here those of the clean-checkout run below).

**Signed off: a clean-checkout `make signoff` run of commit 89009fc gave SIGNOFF PASS
for `fte_stream` and for `fte_top` in its own sign-off steps, and every other step of the
run passed** (runs/2026-12-24-confirm.rst, 4 h 49 min). Its databases are the same as
those of the run of 2ff0278 (runs/2026-12-24-release.rst): equal netlists and DEF by MD5
at every stage, and GDS equal record by record but for header dates.

**Release 1.0** is made from those databases. `signoff run --release` gave SIGNOFF PASS
at both levels on the databases of the run of 89009fc, judged at commit 6945220
(`fte_stream` 29 passed, `fte_top` 30 passed; runs/2026-12-24-confirm.rst), and before
that on the equal databases of the run of 2ff0278 (`fte_stream` at commit 3089821,
`fte_top` at 885cca6). `make handoff` built all 46 views in both runs.

**Open: the four-state check on the final netlists fails one of its 17 checks**
(runs/2026-12-24-fourstate-netlist.rst, on the databases of the run of 89009fc; added to
`make signoff` after that run). No control output is ever unknown, but the frequency field
of both frequency report words in `r10_sram_two_captures` is unknown: four-state gate
pessimism on the frequency estimator's unreset product register. Started from known
random states, and from their inverses, the same netlists pass all 17 checks.

RTL freeze is declared at commit 274afe3. From there on an RTL change needs a reason
from a report, a review finding or a failing test, and CI runs coverage at both levels.

## Targets and results

Every figure below but the four-state row comes from the clean-checkout `make signoff` run of commit 89009fc
(runs/2026-12-24-confirm.rst): the sign-off figures from its `signoff-stream` and
`signoff-top` steps, and the design figures from its `signoff-flat-timing`,
`signoff-figures`, `signoff-scan-sim` and `signoff-pll` steps. The run of 2ff0278 and the
`--release` runs on its databases gave the same figures (runs/2026-12-24-release.rst).
Figures are at the slow corner (SS) unless stated. Figures that rest on the SRAMs' typical-only views or on the PLL abstract are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles per offset | at most 1.05 | 1.002 (partition bench), 1.008 (top bench) | sign-off `bench`, both levels |
| Partition outline | at most 28,500 um2 | 148.068 x 192.24 um, 28,465 um2, 61.0% utilization | `signoff-stream` |
| Partition setup slack | 0 or better | +28.3 ps SS, +211.2 TT, +238.1 FF (func); +3,655 ps SS (shift) | `signoff-stream` |
| Partition hold slack | 0 or better | +17.6 SS, +15.1 TT, +1.4 FF (both modes) | `signoff-stream` |
| Partition port register skew | 5% of the period (44.4 ps) | 31.5 ps SS, 24.0 TT, 20.0 FF, 0 of 226 over | `signoff-stream` |
| Partition clock pin slew | 60 ps at TT | 41.6 ps | `signoff-stream` |
| Partition IR drop | at most 1% | 0.75% | `signoff-stream` |
| Partition slew | Liberty and SDC limits | 0 pins over (worst 0.314 ns against 0.32) | `signoff-stream` |
| Partition DRC, LVS, power | clean | 0, pass, 44.1 mW | `signoff-stream` |
| Top outline | at most 274,100 um2 | 609.876 x 449.28 um, 274,005 um2, 87.1% with the macros | `signoff-top` |
| Top setup slack, func | 0 or better | 0.0 SS and TT (lock-up latch ends, which borrow time), +54.3 FF | `signoff-top` |
| Top hold slack, func | 0 or better | +15.6 SS, +16.0 TT, +8.9 FF | `signoff-top` |
| Top slack, shift | 0 or better | setup +1,812 ps SS; hold +15.6 SS, +8.1 TT, +0.4 FF | `signoff-top` |
| Top clock pin slew | 60 ps at TT | 30.7 ps | `signoff-top` |
| Top port register skew | 100 ps (`fabric_clk`), 250 ps (`scan_clk`) | 9.5 ps and 41.4 ps at SS | `signoff-top` |
| Top IR drop | at most 2% | 1.79% VDD, with each partition at its own run's 44.1 mW | `signoff-top` |
| Top DRC, LVS | clean | 0, pass | `signoff-top` |
| Top power, workload | none stated | 372.6 mW (the top 19.8 mW and each partition at its own run's 44.1 mW) | `signoff-top` |
| PLL keep-out and supply | ring clear, drop within 2% | pass: 0 cells in the ring, 0 foreign nets across it, supply 2.55 mV (0.36%) | `signoff-pll` |
| Flat timing, both levels | 0 or better | setup 0.0 ps SS (28 lock-up latch ends at 0.0, borrowing), hold +1.4 ps FF, every loaded driver annotated | `signoff-flat-timing` |
| SLVT share | at most 28% | 5.4% partition, 5.8% top, 5.4% design | `signoff-figures` |
| Readout latency | at most 8 cycles | 7 cycles in every partition | `signoff-figures` |
| Coverage | 90% of lines and branches | 100% of lines and branches at the partition; pass at the top | sign-off `coverage`, both levels |
| Mutants | 26 of 30, 14 of 20 in control | 93% and 90% at the partition; pass at the top | sign-off `mutants`, both levels |
| Scan shift through every chain | every chain | 4 partition chains and 16 top chains (5,766 to 5,767 cells) | `signoff-scan-sim` |
| Four-state run, final netlists | no control output unknown after reset | every control output known; 16 of 17 checks pass, `r10_sram_two_captures` fails on unknown frequency fields (see Open items); 17 of 17 from known random states and from their inverses | `make fourstate-netlist`, `make fourstate-netlist-known` on the 89009fc databases (runs/2026-12-24-fourstate-netlist.rst) |

## Closed in this round

- One `make signoff` run from a clean checkout gives SIGNOFF PASS at both levels in its
  own steps, and every project check in it passes (runs/2026-12-24-confirm.rst); the
  four-state check on the final netlists was not yet one of its steps. It rebuilt the
  databases of the run before exactly, and `signoff run --release` passed on them at both
  levels.
- The flat timing check counts an endpoint as failing only below zero slack, and lists
  the lock-up latch ends at exactly zero apart.
- Partition port register skew (53.9 ps at SS in the run before): the ECO's first round
  puts a delay cell in front of the clock pin of every port register that lies more than
  the skew target (the limit less 12 ps) early, in up to four passes. Sign-off reads
  31.5 ps at SS.
- Partition hold at FF (-2.1 ps in the run before): the second round repairs hold with
  12 ps of margin; sign-off reads +1.4 ps.
- Top scan chain ends: the stitch ends every top chain on a core clock register that is
  neither a synchronizer's first stage nor a FIFO memory word, and stops if a chain has
  none; `crossings` passes.
- `make signoff` runs in four phases of lanes with pinned thread counts (4 h 23 min, from
  6 h 13 min), and the flat timing, figure and PLL checks run one by one.
- The layout picture shows the partitions' SRAMs and the PLL's keep-out ring.

## Open items

- The four-state check on the final netlists fails `r10_sram_two_captures`: the frequency
  fields of both frequency words are unknown in four-state gate simulation, because the
  load of the frequency estimator's product register reconverges on its own unreset bits
  and on the unreset factor register. The same netlists started from known states give
  every word right, and three trial syntheses moved the unknown values to other data
  registers of the estimator and the interpolator (runs/2026-12-24-fourstate-netlist.rst).
  A trial synthesis of the top with every data register of both units reset passed all
  17 checks (same record; synthesized only). Making it the design is an RTL change that
  needs a full `make signoff` run; until then `make signoff` reports its
  `signoff-fourstate` step as failed.
- Margins that passed by little: partition hold +1.4 ps at FF (the incremental route after
  the second ECO round took 10.6 ps of the 12 ps margin), and top shift-mode hold +0.4 ps
  at FF.
- Top ECO: a margin for paths between the core and fabric trees fixed shift-mode hold on
  the working build but cost functional setup, because the guard list cannot see the ECO's
  own cells (runs 9 and 10, runs/2026-12-23-eco-drift.rst); the flow keeps the rule of
  8f9e306. In that rule the per-path margin of a guarded pin reads the path's end instead
  of its start, so such a pin's paths from input ports get only the base margin.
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
own scripts (scan shift simulation, the four-state check on the final netlists, flat
timing, PLL keep-out and supply, design figures) and `make handoff`. The top's base layout is built while the partition's ECO and sign-off
run. It runs in four phases of lanes with pinned thread counts, takes about four and a
half hours on 15 cores with 47 GB of memory (4 h 23 min in runs/2026-12-24-release.rst, 4 h 49 min in
runs/2026-12-24-confirm.rst),
and runs outside CI. Start no other sign-off or route beside it: a second top sign-off
beside its own took the memory that this one needed.

Other targets: `make flow-stream-final`, `make handoff-stream`, `make flow-top-place`,
`make flow-top-route`, `make flow-top-final`, `make handoff-top`, `make check-floorplan`,
`make scan-selftest`, `make checks-selftest`, `make fourstate-selftest`, `make
fourstate-netlist`, `make fourstate-netlist-known` and `make fourstate-netlist-selftest`
(the four-state check on the final netlists of FLOW_VARIANT, about 25 minutes each), `make
mutant-proofs` and `make mutant-proofs-selftest` (the proofs behind the surviving mutants), `make cases`,
`make picture`, `make picture-stream`, `make flow-stream-eco-reroute`, `make
flow-stream-eco-round2` and `make flow-top-eco-steps` (the ECO stages), `make handoff` and `make handoff-selftest`, and `make
flow-stream-steps` and `make flow-top-steps`, which rerun named ORFS steps (FLOW_STEPS) from a
stage whose inputs are built.

Documents: doc/specification.rst, doc/interface.rst, doc/arithmetic.rst,
doc/design_review.rst, doc/integration.rst, doc/handoff.rst; runs in runs/index.rst.
