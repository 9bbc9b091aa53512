Reset and PLL restart faults: RTL, tests, and a make signoff stopped in phase 2
===============================================================================

Three faults of the fabric-side reset and PLL control logic of ``fte_top`` were mended in
commit 1fd0761, and the crossing entries of the top were restated in commit 23deff5. This
record gives the checks run on that RTL and the layout run that followed it, which was
stopped before sign-off.

The faults and their causes
---------------------------

Restart pulses ended on any ``PLL_CTRL``
   ``cmd_frontend`` started a restart only on the falling edge of the synchronized lock and
   cleared the restart on every ``PLL_CTRL``. A write during an outage (the same values, a
   disable and enable, or a commanded reset) left the PLL without pulses, lock at 0 and
   the core in reset until the sequencer pulsed the reset itself. The restart now lasts
   until lock returns, with pulses every 4,096 fabric cycles from the loss of lock while
   the PLL is enabled and not held in reset by command.

Asynchronously asserted resets in the enables of kept registers
   ``fabric_reset`` rises as soon as ``fabric_rst_n`` falls, and it gated the command FIFO
   push, the sample FIFO write, the report FIFO read and the ``PLL_CTRL`` execution,
   whose registers a fabric reset keeps. The core reset gated the command and sample FIFO
   pops, whose read pointers it keeps until the FIFO clear. A reset inside the setup
   window could tear a pointer, a word or the divider. These enables now take
   ``fabric_reset_clocked`` (one flop on ``fabric_clk``) and ``core_reset_clocked`` (the
   first ``reset_age`` stage), and the core's FIFO clear is the last ``reset_age`` stage.

A core reset that ended as a fabric reset began became a power-on
   ``power_on_request_n = fabric_rst_n | core_rst_n`` fed an asynchronous clear, so an
   overlap as wide as the skew between the pins reset the PLL control registers. Each
   pin's level now passes a two-stage synchronizer on ``fabric_clk``, and the power-on
   reset is a register set when three samples in a row show both pins low. Four fabric
   cycles of both low is a power-on, and an overlap under one fabric cycle never is.

Tests
-----

Each new check was run on the RTL before the change and failed, and passes on 1fd0761::

    bench lock_loss       before: BENCH FAIL at 24372.250 ns: outage with the same PLL_CTRL: no restart
                          pulse in the 4138 cycles after the first, lock still 0
                          after:  second restart pulse at cycle 4098, 4096 and 4096 of the three
                          outages, lock back at cycle 4622, 4624 and 4620, window searches checked
    bench power_on_order  before: status after a core reset that ended as a fabric reset began:
                          status word f600000000000000 ... pll_enable 0 divider 0
                          after:  PLL enabled, locked, divider kept; a four-cycle power-on still
                          resets the PLL control registers
    make resets           before: RESETS FAIL: 3 of 9 checks passed (for example "write_enable
                          changed from 1 to 0 0.250 ns after the rising edge of fabric_clk")
                          after:  RESETS PASS: 9 of 9 checks passed, 20 fabric and 15 core reset
                          instants, 209 report words and 72 status replies taken

Cases b and c of ``lock_loss`` stop the run at the first failing case on the old RTL, so
they were each run first in a scratch copy of the bench (not kept) and failed there in the
same way. ``make resets-selftest`` fails the reset check on three faulty copies of the RTL
and on a missing file. The bench's step that took a quarter-cycle both-low pulse for a
power-on was withdrawn with that rule. The four-state check's PLL pin window now opens at
the sixth fabric edge after power-on, where the power-on reset acts.

On 1fd0761 and later, each run in this session:

- ``make bench`` 17 of 17 and ``make bench-stream`` 15 of 15; ``make coverage`` 8 of 8 at
  the top; ``make mutants`` passes at the top; ``make fourstate`` 15 of 15 and its
  self-test; ``make cases-check``.
- CI pre-check: ``.ci/run`` in a clean clone of 4f4e221 with an empty HOME, beside the
  layout run at the lowest priority with ``JOBS=3``: 17 of 17 steps passed in 57 min 54 s
  (mutants 877 s, ci-flow 1,026 s). The later commits change the sign-off step runner,
  ``make signoff-fourstate`` and documents; ``tests/run_ci.sh`` was tried in a scratch clone.
- ``signoff run --only gatesim`` on the top's synthesized netlist (CI variant, no scan):
  24 of 24 items passed in 276 s.
- ``signoff run --only crossings`` on the top's globally routed base database of the
  layout run below (``5_1_grt.odb`` of 3958569, scan chains stitched), copied as a scratch
  variant: PASS, 9 of 9 items. Every functional crossing matched an entry::

       21 reset/u_pll.lock       18 into u_core_reset_sync.stage, 1 each into u_lock_sync,
                                 u_core_in_reset_sync and u_fabric_reset_sync_core
        2 synchroniser           fabric_rst_n and core_rst_n into the power-on pin synchronizers
     4424 qualified              FIFO words into rpt_data, smp_data, config_regs, capture_seq,
                                 search_seq and the command FIFO's read pointer
       18 reset/core_rst_n, 2 reset/fabric_rst_n, 30 synchroniser (pointers), 4 other (lock-up)

  This is not the sign-off run's judgement: the database is the base layout before
  detailed routing and the top's ECO.

The layout run
--------------

Phase 1 ran first on its own, in a clean clone of 7b41069 with an empty build folder,
while the RTL was written (``tests/run_ci.sh flow-stream-final flow-stream-abstract`` with
``FLOW_THREADS=14``, the command of phase 1): the partition's RTL and scripts are the same at
3958569, and it was loaded by the CI pre-check, the bench runs and the checks above::

    flow-stream-final passed in 7917 s, flow-stream-abstract passed in 155 s

Then ``git pull`` of 3958569 into that clone and ``make signoff``, started 11:03:53::

    phase 1  flow-stream-final passed in 244 s (ORFS found its stages up to date), flow-stream-abstract passed in 255 s
    phase 2  flow-stream-eco-reroute passed in 6274 s   flow-top-final: in its final report at the stop
             flow-stream-eco-round2: running at the stop

The run was stopped at 14:11, in phase 2, because the session's time would not have
covered phases 3 and 4. The top's base layout had been routed (detailed routing 1 h 54
min, 0 violations, 0 antenna violations) and was in its final report. The stock finish
report of that database reads a worst setup slack of -139.6 ps (total -529.1 ps) across the
corners, on a path from the lock-up latch ``scan_lockup_3_0`` into ``u_stream4/scan_in[2]``:
the class of path that the top's ECO closes and that sign-off times with the latch's
borrowing (0.0 ps in the run of 666510d). The same steps took 3,442 s (the partition's reroute) and 5,862 s
(the top's base layout) in the run of 666510d; on this machine the reroute took 1.8 times
as long, so the whole of ``make signoff`` would take about nine hours. The top's
synthesized netlist has 34,205 cells (33,839 at 666510d). At the top's global route the
flow's report reads a worst setup slack of -194.9 ps and a total of -939.9 ps at the slow
corner, before detailed routing and the ECO; the run of 666510d kept no such report to
compare with.

``tests/run_ci.sh`` now stamps every passed step with a hash of the committed build inputs,
and ``STEP_RESUME=1 make signoff`` skips a step whose stamp matches (commit 6df9319), so a
later run of the same inputs can go on from where a stopped one ended.

Not done
--------

- Neither level has a sign-off run of this RTL. The partition is unchanged, but the top's
  layout, ECO and ``signoff run`` at both levels, the project's checks on the final
  netlists (four-state, scan shift, flat timing, PLL, figures) and ``make handoff`` have not
  run. release 1.0 stays the last signed-off design, and its RTL has the three faults.
- The crossings check of the sign-off run has not judged the new entries; the run on the
  globally routed base database above passed.
- The partition's mutants and coverage ran in the CI pre-check only (passed there).
- After a fabric reset the transfers of its first edge complete, so a report word read from
  the FIFO at that edge is discarded with the word on offer. The interface states it; no
  bench run checks it.
