Lost-packet count at the core's first edge in reset: RTL, tests and the top's new layout
=========================================================================================

Commit 823b312 mends the lost-packet count of ``fte_top``, and the commits after it add
its tests. This record gives the checks run on that RTL and the ``make signoff`` run that
followed: stopped in the top's second ECO round, resumed with ``STEP_RESUME=1`` at that
round, it gave SIGNOFF PASS at both levels, and every other step passed.

The fault and its cause
-----------------------

Since the reset mend of 1fd0761 the core reads the command FIFO with the core reset as
sampled at a core edge (``reset_age[0]``, so that the read pointer's enable never changes
between edges), while the registers that execute a packet take the asynchronously
asserted ``core_reset``. At the first core edge after ``core_reset`` rises the core could
therefore read a packet whose write pointer had just crossed, and its reset discarded the
packet. The read pointer's move crossed to the fabric through its two-stage
synchronizer, as ``core_in_reset`` does; when that core edge came before the next fabric
edge, both reached the fabric at the same edge, and ``cmd_frontend``, which added the
FIFO's occupancy to the lost-packet count at the edge at which it first saw the reset,
left the packet out of status bits 31:24.

The mend
--------

``async_fifo`` has a parameter ``CONFIRM_READS``. With it set, as for the command FIFO, the
write side sees a read only at the next read edge and only if ``read_confirm`` is 1 there;
for the command FIFO that is ``!core_reset_clocked``. A packet read at the core's first
edge in reset is therefore never passed to the fabric as taken. ``cmd_frontend`` adds the
packets written and not confirmed at its second fabric edge that sees the core in reset,
when a confirmation made at the core's first edge in reset has crossed (that edge comes
within one core period of the reset, and the core clock is faster than the fabric clock),
and clears its write pointer from that edge on. The confirmed pointer's enable is a clocked
copy of the reset, like every enable of a register that a reset keeps. The sample and
report FIFOs are unchanged: no count depends on what their readers discard.

Tests
-----

The bench's ``core_reset`` case, the Verilator bench of ``signoff run --only bench``
(wrong trials on the RTL before 823b312, then on 823b312 and later)::

    packet discarded: reset 1,050 to 1,750 ps after the write,
      five successive fabric edges each                          6 of 40    0 of 40
    packet executed: reset 2,750 to 3,450 ps after the write,
      not counted                                                0 of 40    0 of 40
    samples streaming through eight core resets (8e309e4)        not run    0 of 8

On the RTL before 823b312 the misses were the count N for N+1, for example with the reset
1,150 ps after the write. A variant of 823b312 that takes the count at the first fabric
edge that sees the reset also passes both packet sweeps: at the bench's periods a single
packet's read is confirmed before the fabric edge that first samples the reset, so the
second sweep guards against counting executed packets but does not tell the two count
edges apart.

The top's mutant run of the CI pre-check of 1bf9aa8 drew a survivor in the changed file:
mutant 16, the sample FIFO's read pointer cleared to Gray 0010 instead of 0. The sample
stream through core resets was written for it: on a copy with the mutant written into
``async_fifo.v`` the RTL assertion that the sample FIFO never fills out of reset fails, and
with that assertion removed 6 of 8 trials count one sample too many. ``make mutants`` at
8e309e4: 28 of 30 (93%) and 18 of 20 in control, mutant 16 caught by ``core_reset``; the
survivors are 4, 14, 98 and 99, the same as in the top's sign-off run of 40a9845.

Other checks on 823b312 and later:

- ``make resets`` watches the new enable (``command_fifo_confirm``): 13 passed. Its
  self-test fails the check on a copy that confirms with the pin's reset
  (``confirm_unclocked``) and passes.
- ``make fourstate``: 15 passed. Its self-test's fault on the report FIFO edited the old
  text of ``read_valid`` and no longer changed the file, which the CI pre-check of 1bf9aa8
  showed (``fourstate-selftest`` failed, every other of its 17 steps passed); 44f7fdd
  edits the new text, and the self-test catches the fault in both R5 checks.
- ``signoff run --only crossings`` on the globally routed top of 823b312 (a copy of the
  configuration pointing at ``5_1_grt.odb``) failed: the qualified entry of the FIFO
  words named the command FIFO's ``read_gray``, which now takes no FIFO word. Without it
  (67ccd0b) the check passes 9 of 9. ``structure``, ``equiv``, ``rtl`` and ``gatesim``
  passed on the new synthesized netlist in the same way (7, 6, 6 and 24 items).

The layout run
--------------

The partition's RTL, flow and constraints are unchanged since 40a9845. Commit 823b312
also narrowed the hash behind the step stamps (the layout steps no longer hash the tests,
the sign-off configuration and the model, which they do not read), so the partition's
stamps of the run of 40a9845 could not match; after ``git diff 40a9845 823b312`` showed no
change to the partition's inputs, they were rewritten with the new hash by hand. The
clone of that run was pulled to 1bf9aa8, and ``STEP_RESUME=1 make signoff`` started at
05:01; the clone was pulled on to 8e309e4 (bench, self-test and sign-off configuration
only) before phase 3 began. Steps::

    phase 1, 2  partition layout steps      stamps of the run of 40a9845
    phase 2     flow-top-final              passed in 10,899 s (05:01 to 08:03, 7 threads)
    phase 3     flow-top-eco-round1         passed in 6,388 s (08:03 to 09:49, 12 threads)
                signoff-stream              passed in 4,373 s
    then        flow-top-eco-round2         stopped at 10:00
    resumed     flow-top-eco-round2         passed in 5,023 s (10:58 to 12:20, 12 threads)
    phase 4     signoff-top                 passed in 6,643 s (JOBS=8)
                signoff-pll                 passed in 13 s
                signoff-scan-sim            passed in 388 s
                signoff-flat-timing         passed in 2,723 s
                signoff-figures             passed in 397 s
                signoff-fourstate           passed in 1,934 s
    then        handoff                     passed in 696 s (46 views)

The run ended at 14:23 with "signoff: every step passed". ``make handoff`` wrote its
MANIFEST as of commit 6180555 with a dirty tree: ``--record`` had rewritten
runs/signoff.csv in the clone before the hand-off step.

The resumed run started from a clone pulled to 6180555 (documents only since 8e309e4);
its stamps of the partition's steps, ``flow-top-final``, ``flow-top-eco-round1`` and
``signoff-stream`` matched their inputs, so it began at ``flow-top-eco-round2``.

The top's base layout:

- Synthesis: 33,908 cell instances in ``1_synth.v`` (34,214 in that of 40a9845) and 6,333
  ``DFFHQN`` flip-flops (6,331): the confirmed pointer's top bit and the fabric's second reset
  flag are the two new ones, since the old Gray register's top bit was shared with the
  binary one.
- Global route: no overflow on any layer (6.0% of the resources used); worst setup slack
  -249.7 ps and total -654.4 ps at SS, all on lock-up latch paths into a partition's
  ``scan_in`` (``scan_lockup_3_0`` into ``u_stream4`` first), which the ECO moves and
  sign-off times with the latch's borrowing.
- Detailed route: 0 violations after 6,473 s, 0 antenna violations.
- Final report (``timing_final.summary.txt``): setup -168.3 ps (total -350.3 ps) at SS on
  the same latch paths, +74.1 ps at FF; hold +17.1 ps at SS and +6.8 ps at FF. The tree:
  core registers at 697.7 to 754.2 ps at SS (skew 56.4 ps), fabric registers at 493.2 to
  514.9 ps (skew 21.7 ps); 2,622 hold buffers.

The top's first ECO round (``eco:`` lines of ``build/ci/flow-top-eco-round1.log``): the
session read functional setup -176.7 ps at SS, +43.7 ps after its sizing, and shift-mode
hold -96.8 ps (SS) and -62.3 ps (FF) before its edits; it moved the
27 lock-up latches beside the partitions' ``scan_in`` pins, buffered the ``ref_clk`` and
``scan_clk`` port nets in the PLL-side fence, and put 620 delay cells in front of failing
register pins in four passes (525, 93, 2, 0), ending its estimate at +15.1 ps (SS) and
+8.0 ps (FF) of shift-mode hold (the run of a095b80: 1,362 cells, +8.1 ps at FF).
The routed and extracted result of the round (``timing_final.summary.txt`` and
``timing_final_shift.summary.txt`` of ``base-eco1``), in ps::

    functional  SS  setup    0.0 (latch ends), hold +18.4
                FF  setup  +69.5,              hold  +7.3
    shift       SS  setup +1818.7,             hold +18.1
                FF  setup +2095.0,             hold  +2.6

The route took 5.4 ps of the estimate's +8.0 ps of shift-mode hold at FF (3.3 ps in the
run of a095b80, which ended its first round at +4.8 ps).

The top's second ECO round (``build/ci/flow-top-eco-round2.log``) read the routed first
round: functional setup 0.0 ps (SS) and +69.5 ps (FF), shift-mode hold +18.1 ps (SS) and
+2.6 ps (FF). It swapped 34 cells for functional setup (+81.8 ps at FF), put 113 delay
cells in front of shift-mode hold endpoints in one pass (the second pass found none),
ending its estimate at +16.5 ps (SS) and +8.0 ps (FF) of shift-mode hold, and routed the
308 touched nets with 0 violations. The routed and extracted result, in ps::

    functional  SS  setup    0.0 (latch ends), hold +14.1
                FF  setup  +81.2,              hold  +8.1
    shift       SS  setup +1858.5,             hold +14.1
                FF  setup +2106.7,             hold  +0.4

The route took 7.6 ps of the estimate's 8.0 ps at FF (1.8 ps in the second round of the
run of a095b80). The worst shift-mode hold path at FF runs from the report FIFO's
``write_gray[0]`` through one inverter into the first stage of its synchronizer, both on
``scan_clk`` in shift mode.

The top's sign-off (``signoff-top``, ``signoff run signoff/fte_top.toml --record``):
SIGNOFF PASS ``fte_top``, 28 passed (lock, frozen, antenna, rebuilt, faults and record not
applicable). Its figures, in ps unless stated::

    setup, func         0.0 SS (u_stream0/scan_out[0] to scan_lockup_0_1/D, a latch end),
                        +0.25 TT, +81.2 FF
    hold, func          +14.1 SS, +13.3 TT, +8.1 FF
    setup, shift        +1,858.5 SS
    hold, shift         +14.1 SS, +7.8 TT, +0.4 FF (report FIFO write_gray[0] into its
                        synchronizer's first stage)
    slew                0 pins over; worst 0.263 ns SS, 0.247 TT, 0.252 FF (limit 0.32)
    clock pin slew      36.3 ps at TT (limit 60)
    port register skew  12.0 ps fabric_clk, 40.5 ps scan_clk, at SS
    IR drop             1.79% VDD, 1.72% VSS, 0.18% VDD_PLL
    power (workload)    372.8 mW at TT
    DRC, LVS            0 markers (258 rules), pass
    cells               33,899 synthesized, 31,391 placed (buffers and ties aside)

``--record`` changed the top's rows of runs/signoff.csv: cell area 5,792.33 to 5,679.67
um2, hold slack 6.321 to 0.409 ps, power 372.708 to 372.76 mW, synthesized cells 34,205 to
33,899, timed endpoints 27,237 to 27,245, excepted endpoints 944 to 940, wire length
396,628 to 377,999 um; the partition's rows did not change.

The checks on the final netlists: flat timing at both levels, setup 0.0 ps at SS (25 lock-up
latch ends at zero slack, none failing) and hold +1.4 ps at FF, every loaded driver
annotated; SLVT 5.4% of the partition, 7.3% of the top and 5.5% of the design; readout
latency 7 cycles in every partition; scan shift through all 4 partition and 16 top
chains (23 passed); four-state, 17 of 17 from unknown, random and inverted random states;
PLL keep-out and supply, 7 checks passed (2.55 mV, 0.36%).

The partition's sign-off (``signoff-stream``, JOBS=3): SIGNOFF PASS ``fte_stream``, 27
passed; ``--record`` left runs/signoff.csv as committed, so its figures equal those of the
run of 40a9845.

CI pre-checks (a clean clone, ``.ci/run`` with an empty home, ``JOBS=3``): 1bf9aa8, 16 of
17 steps passed (``fourstate-selftest`` failed, above); 44f7fdd, 17 of 17 in 65.6 min;
8e309e4, 17 of 17 in 61.0 min.

Not done
--------

- The top's shift-mode hold at FF passes by 0.4 ps: the second round's route took 7.6 of
  its 8.0 ps margin. No run has tried a larger margin.
- ``signoff run --release`` has not been run on these databases.
- The count is exact only while the core clock is faster than the fabric clock: with a
  slower running core clock, a packet executed in the core's last cycle before the reset
  can be counted, since its read is confirmed at the next core edge. No bench case runs a
  slow core clock with packets in flight at a reset, nor a reset that stops the core
  clock just after a read (the interface counts that packet as lost).
- The sweep of a packet executed before the reset passes also on the variant that counts
  at the first fabric edge in the reset (above).
- The top's mutant run leaves mutants 4, 14, 98 and 99 alive, as in the sign-off run of
  40a9845.
