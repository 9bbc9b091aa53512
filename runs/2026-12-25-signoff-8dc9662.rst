make signoff of the reset fault RTL: partition PASS, top FAIL on shift hold and two port slews
==============================================================================================

Run: the ``make signoff`` of 3958569 that record "Reset and PLL restart faults" stopped in
phase 2, pulled to 8dc9662 in the same clone (the later commits changed only the step runner
and documents, so every stamp of the build inputs still matched) and resumed there with
``STEP_RESUME=1 make signoff``, started 15:04 on 2026-12-25. The steps that had passed were
not run again; the top's base layout went on in its final report, where ORFS found the
earlier stages up to date, and the partition's second ECO round started again from its
first round's database. Thread counts were pinned as in every run.

Steps of the resumed run::

    phase 1  flow-stream-final, flow-stream-abstract     passed in the run of 3958569
    phase 2  flow-stream-eco-reroute                     passed in the run of 3958569
             flow-stream-eco-round2 passed in 5486 s     flow-top-final passed in 1333 s (finish only)
             flow-stream-eco-views passed in 213 s
    phase 3  flow-top-eco-steps passed in 6094 s         signoff-stream passed in 3709 s
    phase 4  signoff-top FAILED in 674 s (killed)        signoff-scan-sim passed in 468 s
             signoff-pll FAILED in 15 s                  signoff-fourstate passed in 1734 s
                                                         signoff-flat-timing passed in 2280 s
                                                         signoff-figures passed in 357 s
             handoff FAILED (no top views: the top's sign-off report was missing)
    make signoff: 252 min from 15:04, exit status 2

The verdicts::

    SIGNOFF PASS fte_stream: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fte_top: see below

The partition
-------------

The partition's RTL and scripts are those of the runs of 666510d and 89009fc, and its
sign-off figures came out the same: ``signoff run --record`` rewrote runs/signoff.csv's
sixteen partition figures with the values already committed (setup +28.3 ps SS, hold
+1.4 ps FF).

The top: the sign-off process was killed, then run again
---------------------------------------------------------

In phase 4 the kernel's out-of-memory killer stopped the top's ``signoff run`` 674 s in,
after its ``bench`` group::

    Out of memory: Killed process 25822 (python3) total-vm:16147068kB, anon-rss:11532912kB

Beside it an openroad session of that run held 8 GB, the flat timing check 7 GB and the
four-state check's three simulations (run side by side since commit f44efac) 4.4 GB each,
on a 47 GB machine. ``signoff-pll`` failed after it, since it reads the top run's IR drop
files. ``tests/run_signoff.sh`` now runs the four-state check after the flat checks, in
their lane (commit b3a6e57). The top's sign-off was then run again on its own in the same
clone (``JOBS=8 tests/run_ci.sh signoff-top signoff-pll``, from 18:57), beside the hand-off
step and a trial of the ECO below:

::

    PASS  size 2 of 2, placement 4 of 4, structure 7 of 7, design 14 of 14, grid 9 of 9,
          parasitics 3 of 3, crossings 9 of 9, corners 11 of 11, equiv 6 of 6,
          macros 11 of 11, bench 17 of 17, constrained 19 of 19, clocks 10 of 10,
          exceptions 3 of 3, sdc 22 of 22, power 4 of 4, coverage 8 of 8, gatesim 24 of 24,
          routing 5 of 5, rtl 6 of 6, ir 3 of 3, lvs 7 of 7, mutants 2 of 2
    FAIL  slack 37 of 39 (below)
    OPEN  electrical 11 of 13 (below; the pending rows of the run of 666510d matched the
          item names, not the pins)

When it was stopped for the landing, 106 minutes in, its ``drc`` group was still running (KLayout on the merged
GDS, slowed by the trial below beside it), and ``levels``, ``goals`` and ``record`` had
not been reached, so this run wrote no verdict line and no figures; with ``slack``
failed it cannot end in SIGNOFF PASS. The killed run and this one read the same
figures for every group both reached.

The three misses
----------------

``slack``, shift-mode hold at TT and FF::

    fail hold/shift/TT: -0.000388 ns (at least 0), u_sample_fifo.u_sample_fifo.memory[2][42]$_DFFE_PP_/QN to u_capture_seq.smp_data[42]$_DFF_P_/D; 1 of 13502 endpoints miss
    fail hold/shift/FF: -0.009017 ns (at least 0), u_sample_fifo.u_sample_fifo.memory[2][42]$_DFFE_PP_/QN to u_capture_seq.smp_data[42]$_DFF_P_/D; 73 of 13502 endpoints miss, by 0.2792 ns in all

The ends are core-domain registers: the sample FIFO's read words in
``u_capture_seq.smp_data``, the command FIFO's words in ``u_config_regs`` (``threshold``,
``window_gap``, ``window_beams``, ``cfg_data``), and ``u_capture_seq`` and ``u_search_seq``
state. For the worst path a walk of the clock nets placed the launching FIFO word on the
fabric tree and the end on the core tree; the starts of the other paths were not read. The ECO had left every shift-mode hold path at +8.0 ps or more at
BC (``eco: repaired BC setup 2064.1 ps, hold 8.0 ps``); the flow's timing of the routed,
extracted result read -9.0 ps at BC. The same path timed on the base layout before the ECO
(a probe session on ``base/6_final.odb`` with its SPEF) and on the ECO result::

                                           base      ECO result (BC)
    launch clock at memory[2][42]/CLK      440.95    436.97
    data arrival at smp_data[42]/D         546.48    550.26   (one delay cell added)
    capture clock at smp_data[42]/CLK      537.18    548.84
    slack                                   -0.78     -9.02

The core leaf came out 11.7 ps later and the fabric leaf 4.0 ps earlier than before the
ECO, so the path lost 15.7 ps that the ECO's estimate did not show. On the capture side the
core tap buffer ``core_clk_tap2_5446`` drives 84.4 fF after the ECO against 78.7 fF before
(the ECO hangs the moved lock-up latches' clock buffers on the tap nets), the first delay
buffer behind it is 2.9 ps slower, and ``core_clk_east`` 4.2 ps. The ECO times the nets it
changes on their old extracted wires. Which share of the shift comes from the latch clock
buffers and which from the rerouted trunk wires was not separated.

``electrical``, slew at SS in both modes::

    fail slew/func/SS: 2 pins over; worst u_pll/ref_in 0.1087 ns (at most 0.1), u_fabric_clk_mux/scan_clk_trunk6_5457/A 0.3206 ns (at most 0.32)

Both pins hang on input port nets, which carry the ``BUFx2`` driving cell that the
constraints give every input and no driver cell in the layout: ``ref_clk`` runs from its
west pin at (0, 251.4) um over the PLL ring to ``u_pll/ref_in`` at (52.0, 211.6) um on the
east face (13.8 fF of wire), and ``scan_clk`` from (0, 250.7) um past the core clock mux at
(67.3, 225.6) um to the fabric trunk's first buffer at (134.8, 226.7) um (29.8 fF). The
ECO's slew repair leaves a net without a driver cell alone
(``eco: slew at u_pll/ref_in left: no driver cell or a net left as routed``). The pin of
the run of 666510d (``acc_rd_offset_column[3]``, 0.3209 ns) is within the limit now: the
ECO upsized its driver as commit a369e8d meant it to.

Fixes, committed for the next run
---------------------------------

- Commit 9638e86: the top's ECO runs in two rounds like the partition's. The first starts
  from the base layout and is finished in variant ``base-eco1``; the second repairs hold and
  slew on the first round's extracted parasitics, changes no clock net, and is finished in
  ``base-eco``, which sign-off reads. A margin for paths between the two trees was not
  chosen: runs 9 and 10 of record "ECO margins for the route's drift" gave 20 ps more to
  such paths and lost functional setup (-12.8 and -100.8 ps), because the guard list cannot
  see the ECO's own cells.
- Same commit: the ECO puts a buffer on each of the two port nets in the PLL-side fence:
  ``BUFx4`` beside ``u_pll/ref_in``, and ``BUFx12f`` beside the core clock mux, where it
  drives both muxes, so that both trees in shift mode see the same added delay. A trial on
  the ECO result (placement estimates, no route) gave 16.6 ps at ``u_pll/ref_in`` and
  16.5 ps at the core mux's input.
- Commit c56d588: a trial of the second round on this run's final database stopped at
  ``eco.tcl: cannot swap u_band_pipe.band_res_data[638]$_DFF_P_ to SDFHx4_ASAP7_75t_SL``.
  The swap list was read as a Tcl list, which dropped the escaped brackets of bus register
  names; the first round had swapped no cell, so the fault had never shown. The list is
  now read by pattern.
- Commits e828b39 and 7b8a69a, from later attempts of the same trial: the lock-up latch
  step took the first round's latch clock buffers (named ``scan_lockup_*_clock``) for
  latches and stopped on their missing Q pin; and a delay cell could not be inserted
  (``RSZ-3017``) on a net that the first round had marked do-not-touch for its last repair
  and saved so (the next attempt printed ``eco: 2111 do-not-touch marks of an earlier round
  cleared``, the count of the first round's guarded nets). The second round now skips
  cells without a Q pin, clears the old marks and numbers its delay cells on from the
  first round's.
- Commits b3a6e57 and 968155d: the partition's layout steps hash only their own inputs
  (without the top's RTL, flow, constraints and hand-off scripts and without ``signoff/``),
  so that a change to those alone keeps their stamps, and the four-state check no longer
  runs beside the top's sign-off.

Trial of the second round on this run's final database
-------------------------------------------------------

``make flow-top-eco-round FLOW_VARIANT=base-eco FLOW_ECO_VARIANT=base-eco2`` in a scratch
clone of 7b8a69a reading this run's build folder, with ``FLOW_THREADS=7``, from 19:35: the
functional guard session swapped 34 cells to SLVT for the functional setup (the latch ends
read 0.0 ps at SS), the port buffers went in, and the shift-mode hold passes put in 562,
93 and 1 delay cells, after which the session's own estimate read::

    eco: before           BC   setup  2102.7 ps, hold    -9.0 ps
    eco: hold cells       BC   setup  2099.5 ps, hold     4.7 ps
    eco: 515 touched nets unrouted, 1176 to route

The estimate ends at +4.7 ps at BC, under the 8 ps margin, with no endpoint left that the
passes could still serve; why was not read. At landing the trial was in detailed routing
(10,369 violations after the first iteration), so it has no routed timing and no sign-off
result; it was stopped there. The cell count shows that the second round is no small repair: many shift-mode
hold paths lie between 0 and 8 ps after the first round's route.

The project's checks on this run's final databases
--------------------------------------------------

- Four-state check on the final netlists (``signoff-fourstate``): 17 of 17 from the unknown
  start, 17 of 17 from known random values and 17 of 17 from their inverses (simulations
  1,460 to 1,619 s each, side by side).
- Flat timing across both levels: setup 0.0 ps at SS (0 failing endpoints, 28 lock-up latch
  ends at zero slack), hold +1.4 ps at FF, every loaded driver annotated.
- Scan shift simulation: 23 of 23 checks on the final netlists.
- Design figures (``signoff-figures``) passed.
- These databases are not the ones the next run will sign off: its top ECO differs.

Not done
--------

- Neither level's result is signed off as a whole: the top failed, and the next run's top
  ECO (two rounds, port buffers) has not been routed or signed off in the flow.
- The partition's five layout stamps in this run's clone were written with the whole-tree
  hash of 8dc9662. After the clone was pulled to the landing commit they were rewritten
  with the partition's own hash of that commit, which ``git diff 3958569`` on the
  partition's inputs shows unchanged since the run that built them; a later
  ``STEP_RESUME=1 make signoff`` in that clone runs the top's base layout step again (its
  ORFS stages are up to date), the top's two-round ECO, both sign-off runs and phase 4.
- The hold margin of the second round absorbs the drift of its own route; that drift has
  not been measured in a sign-off run.
