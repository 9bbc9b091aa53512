Make signoff of the reset fault RTL with the two-round top ECO
==============================================================

Run: the clone of record "Make signoff of the reset fault RTL", pulled to bdab27e and resumed
with ``STEP_RESUME=1 make signoff`` from 21:27 on 2026-12-25. While the top's base layout
step (``flow-top-final``, which reads no ECO script) ran, the clone was pulled to a095b80,
before phase 3 hashed its inputs and started the top's ECO; every later step ran on a095b80
until the top's sign-off was run again at 40a9845 (below). The partition's five layout
steps kept their stamps (their inputs are unchanged since 3958569); every step of the top
ran again. Thread counts were pinned as in every run.

Steps::

    phase 1  flow-stream-final, flow-stream-abstract     stamps of earlier runs
    phase 2  flow-stream-eco-reroute, -eco-round2,       stamps of earlier runs
             -eco-views
             flow-top-final passed in 1137 s (ORFS stages up to date; final report only)
    phase 3  flow-top-eco-steps passed in 12713 s        signoff-stream passed in 3871 s
    phase 4  signoff-top stopped after 12 min (below)    signoff-scan-sim, signoff-flat-timing,
             signoff-top run again at 40a9845            signoff-figures, signoff-fourstate
             (JOBS=8 tests/run_ci.sh signoff-top signoff-pll, from 01:30)

The partition
-------------

``SIGNOFF PASS fte_stream: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record``. Its ``--record`` left runs/signoff.csv unchanged, as in the run of
8dc9662.

The top's ECO in two rounds
---------------------------

Figures are the ECO sessions' own (``eco:`` lines of build/ci/flow-top-eco-steps.log) and
the flow's timing of each routed and extracted result (``timing_final.summary.txt`` for the
functional mode, ``timing_final_shift.summary.txt`` for shift), in ps::

                                   round 1 (base -> base-eco1)   round 2 (base-eco1 -> base-eco)
    shift hold BC before                 -68.5                          +4.8
    shift-mode hold passes          1116, 241, 5, 0 cells            32, 0 cells
    cells swapped for func. setup          0                            35
    shift hold BC, estimate               +8.1                          +8.1
    nets routed                           2089                          157
    shift hold BC, routed                 +4.8                          +6.3
    func. hold BC, routed                 +7.9                          +9.5
    func. setup WC, routed                 0.0                           0.0 (lock-up latch ends)

The route took 3.3 ps from the first round's estimate and 1.8 ps from the second's; the
second round starts from extracted parasitics, where the first round's clock net changes
(the lock-up latches' clock buffers, the port buffers) have their real wires. The port
buffers went in in round 1 (``ref_clk_pll_buffer_8843 BUFx4_ASAP7_75t_L`` beside
``u_pll/ref_in``, ``scan_clk_port_buffer_8844 BUFx12f_ASAP7_75t_L`` beside the core clock
mux) and round 2 found them in place. The detailed routes took 85 and 81 minutes of the
step's 212.

Before this run, commit a095b80 mended the second round's endpoint reader. A probe session
of the second round on the one-round result of 8dc9662 (its edits up to the shift-mode hold
passes, then the timer's worst hold paths) read::

    eco: shift-mode hold pass 4, 0 delay cells, 0 endpoints left
    eco: hold cells       BC   setup  2099.5 ps, hold     4.7 ps
    probe: BC worst 4.66 rpt_data[50] in_ep=0

The report outputs ``rpt_data``, launched on the fabric tree and referenced to a core clock
pin, had +23.4 ps of shift-mode hold at BC on the one-round result and +4.7 ps on the
session's estimate after its edits, the scan_clk port buffer ahead of both trees among them
(which edit moved them was not separated); the passes read only lines with a cell pin and
passed over them. The
passes now read output ports, serve their failing paths like those into a guarded pin, and
stop on a line of the end-point report they cannot read. The same probe with the mend put
in 592, 93 and 1 delay cells (30 more) and ended at +8.0 ps. A Tcl test of the reader with
the timer's commands mocked took a register pin and an output port and stopped with
``an end-point line that the hold passes cannot read`` on a malformed line.

The top's sign-off
------------------

The first ``signoff run`` of the top in phase 4 (pending list of a095b80) read::

    FAIL  electrical   13 of 15 items passed
            fail pending/slew/func/SS: nothing fails under the pending row fte_top:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row fte_top:electrical:slew/shift/SS: remove the row
    FAIL  slack        39 of 41 items passed
            fail pending/hold/shift/TT: nothing fails under the pending row fte_top:slack:hold/shift/TT: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row fte_top:slack:hold/shift/FF: remove the row

so all four items of the run of 8dc9662 passed, and only their rows failed. That run was
stopped 12 minutes in (after ``bench``, before ``drc``), the rows were removed (commit
40a9845), and the top's sign-off and PLL check were run again on the same databases.

The second run (``JOBS=8 tests/run_ci.sh signoff-top signoff-pll`` in the clone at
40a9845, 01:30 to 03:21; ``drc`` took 6,635 s of it)::

    SIGNOFF PASS fte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every group passed: placement 4, size 2, structure 7, design 14, grid 9, parasitics 3,
electrical 13, slack 39, crossings 9, corners 11, equiv 6, bench 17, constrained 19,
clocks 10, exceptions 3, sdc 22, power 4, macros 11, gatesim 24, coverage 8, rtl 6,
routing 5, ir 3, mutants 2, lvs 7, drc 3, levels 1, goals 2. Figures from its report::

    hold/shift    +24.4 ps SS, +18.8 TT, +6.3 FF   (worst at TT and FF: memory[2][42] -> smp_data[42],
                                                    the path that missed by 9.0 ps in the run of 8dc9662)
    hold/func     +24.4 ps SS, +20.4 TT, +9.5 FF
    setup/func    0.0 ps SS and TT (lock-up latch ends), +64.8 FF; setup/shift +1,857.6 ps SS
    output_hold/shift  +54.2 ps SS, +33.3 TT, +18.5 FF at rpt_data[50]
    slew          0 pins over in either mode; worst place4168/A 0.2801 ns at SS (limit 0.32)
    clock pin slew 25.1 ps at TT; port register skew 14.5 ps (fabric_clk) and 69.5 ps (scan_clk) at SS
    IR drop       1.79% VDD, 1.72% VSS, 0.18% VDD_PLL; power 372.7 mW on the workload at TT
    DRC 0 violations, LVS clean (0 of 40,958 nets open, 0 shorts)

``--record`` changed eight rows of runs/signoff.csv for the top (cell area 5,757.61 to
5,792.33 um2, hold slack 0.002907 to 0.006321 ns, power 372.623 to 372.708 mW, wire length
393,538 to 396,628 um, and the synthesized cell, endpoint and excepted endpoint counts);
the partition's rows stayed. ``signoff-pll`` passed after it: 0 cells in the ring, 0
foreign nets across it, PLL supply 2.55 mV (0.36%).

The layout picture (``make picture`` on these databases, doc/figures/fte_top_routed.png)
was drawn in the clone after the run.

The project's checks on this run's final databases
--------------------------------------------------

- Flat timing across both levels (``signoff-flat-timing``, 2352 s): setup 0.0 ps at SS
  (0 failing endpoints, 24 at zero slack, the lock-up latch ends), hold +1.4 ps at FF
  inside the partitions, every loaded driver annotated.
- Scan shift simulation on the final netlists (``signoff-scan-sim``, 427 s): 23 of 23.
- Design figures (``signoff-figures``, 366 s): SLVT 5.4% of the design's cells (6.3% of
  the top's, 5.4% of the partition's), readout latency 7 cycles in every partition.
- Four-state check on the final netlists (``signoff-fourstate``): 17 of 17 from each of
  its three starts (unknown, random, inverted; 1,615 to 1,813 s of simulation each).
- ``make handoff`` in the resumed run failed, since it ran before the top's second
  sign-off run had written its reports; it was run again afterwards (below).

Hand-off
--------

``tests/run_ci.sh handoff`` in the clone at 40a9845 after the top's sign-off (03:25 to
03:37, 716 s) passed: ``handoff: MANIFEST lists 46 views, commit 40a98456e150, tree
clean``.

Not done
--------

- ``signoff run --release`` was not run on these databases; release 1.0 stays the last
  release.
- After the run, the comment above the ECO's endpoint reader in flow/fte_top/eco.tcl was
  reworded (landing commit; no code changed). The databases were built by the code of
  a095b80. Step stamps hash the committed files, so a later ``STEP_RESUME=1 make signoff``
  in this clone would run the top's steps again.
- The route's drift from each ECO round's estimate (3.3 and 1.8 ps here) was measured on
  this placement only.
