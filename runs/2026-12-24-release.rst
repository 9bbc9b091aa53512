Clean-checkout make signoff of 2ff0278, and sign-off of its databases
=====================================================================

Run: ``make signoff`` on a clean checkout of commit 2ff0278 with an empty build folder,
started 00:59 and finished 05:22 (4 h 23 min). tests/run_signoff.sh ran it in four phases
with pinned thread counts (14 threads for the partition's base layout; 8 and 7 for the
partition's ECO rounds beside the top's base layout; 12 for the top's ECO beside the
partition's sign-off at ``-j 3``; ``-j 8`` for the top's sign-off beside scan simulation
and the flat checks).

Steps::

    phase 1  flow-stream-final passed in 4218 s, flow-stream-abstract passed in 103 s
    phase 2  flow-stream-eco-reroute passed in 2970 s   flow-top-final passed in 5424 s
             flow-stream-eco-round2 passed in 2814 s
             flow-stream-eco-views passed in 123 s
    phase 3  flow-top-eco-steps passed in 2967 s         signoff-stream FAILED in 2202 s
    phase 4  signoff-top FAILED in 360 s (killed)        signoff-scan-sim passed in 480 s
             signoff-pll FAILED in 21 s                  signoff-flat-timing passed in 1960 s
                                                         signoff-figures passed in 234 s
             handoff FAILED in 368 s (the top's 11 views missing)

What failed, and why
--------------------

``signoff-stream`` gave SIGNOFF FAIL on rows of signoff/pending alone: every check passed
but ``slack`` and ``clocks``, and each of those failed only on a pending row under which
nothing failed any more (hold at FF in both modes, port register skew at SS). The rows
were written for the misses of the run before (runs record "Clean-checkout make signoff")
and were still in the commit that this run built.

``signoff-top`` was killed by the kernel's out-of-memory killer 6 minutes in (its
``python3`` process at 10.8 GB), after its first 14 checks had passed and ``crossings`` had
failed, again only on a stale pending row (the chain-end crossing that the new stitch
removed). A second sign-off of the same top database, started beside it for the judgement
below, took the memory that it needed. ``signoff-pll`` reads the top sign-off's voltage
files and ``handoff`` its parasitics, so both failed with it.

Sign-off of the run's databases
-------------------------------

Commit a5f9732 empties signoff/pending, and 3089821 commits the partition's figures that
the run's ``signoff-stream --record`` wrote to runs/signoff.csv; the only other commit
between changes a comment in the Makefile. None changes a file that the flow reads, so a build of 3089821 runs the same flow on the same inputs. ``signoff run
--release`` judged them at 3089821, in a checkout whose build folder links the run's
``build/flow``:

``fte_stream`` at 3089821 (``--out build/signoff/fte_stream``, 40 min at ``-j 3``)::

    PASS  slack 36 of 36, clocks 10 of 10, drc 3 of 3, lvs 7 of 7, ir 2 of 2, record ...
    SIGNOFF PASS fte_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``fte_top``: a first ``--release`` run at 3089821 (``--out build/signoff/fte_top``,
``-j 6``) failed ``levels`` ("no run of its own has judged this GDS"): it started before
the partition's run had written its report, and a run copies the build folder when it
starts (``signoff help project``). It also failed ``record`` (power 19.8 mW without the partitions, and 942 excepted endpoints
against the 946 recorded). ``signoff run --only exceptions --record`` renewed the excepted
endpoints (commit 885cca6, 4 min), and the run at 885cca6 (``--out
build/signoff/fte_top.release``, 50 min at ``-j 12``) passed::

    PASS  levels       1 of 1 items passed
    PASS  record       19 of 19 items passed
    figures: ... power_mw=372.58 setup_slack_ns=0 hold_slack_ns=0.00042 excepted_endpoints=942 ...
    SIGNOFF PASS fte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff-pll`` then read that run's voltage files, and ``make handoff`` ran in the
same checkout (it started at 3089821 and the checkout moved to 885cca6 before its manifest
step; the two differ in runs/signoff.csv, the picture scripts and documents) with the first top
run's parasitics, which come from the same database.

Figures
-------

From the sign-off reports above (partition: the run's own ``signoff-stream``, whose figures
the ``--release`` run repeated; top: the ``--release`` run) and from the run's flat timing,
figure and scan simulation steps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fte_stream``
     - ``fte_top``
   * - Synthesized cells
     - 57,524
     - 33,208
   * - Die, utilization
     - 148.068 x 192.24 um, 61.0%
     - 609.876 x 449.28 um, 87.1% with the macros
   * - Setup, func SS / TT / FF (ps)
     - +28.3 / +211.2 / +238.1
     - 0.0 / 0.0 / +54.3 (latch ends, time borrowed)
   * - Hold, func SS / TT / FF (ps)
     - +17.6 / +15.1 / +1.4
     - +15.6 / +16.0 / +8.9
   * - Setup, shift SS (ps)
     - +3,655
     - +1,812
   * - Hold, shift SS / TT / FF (ps)
     - +17.6 / +15.1 / +1.4
     - +15.6 / +8.1 / +0.4
   * - Port register skew at SS
     - 31.5 ps (24.0 TT, 20.0 FF; limit 44.4)
     - 9.5 ps ``fabric_clk`` (limit 100), 41.4 ps ``scan_clk`` (limit 250)
   * - Clock pin slew at TT
     - 41.6 ps
     - 30.7 ps
   * - IR drop VDD / VSS
     - 0.73% / 0.75%
     - 1.79% / 1.72% (``VDD_PLL`` 0.18%)
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Power
     - 44.1 mW
     - 372.6 mW (19.8 mW own, 8 x 44.1 mW partitions)

Checks of the project on the same databases::

    signoff-flat-timing  setup at SS: worst 0.0 ps (28 lock-up latch ends at 0.0);
                         hold at FF: worst +1.4 ps, 0 failing endpoints; every driver
                         with a load has parasitics (7,787 loadless drivers counted apart)
    signoff-figures      SLVT 5.4% partition, 5.8% top, 5.4% design (at most 28%);
                         readout latency 7 cycles in every partition (at most 8)
    signoff-scan-sim     23 passed: 4 partition chains, 16 top chains of 5,766 to 5,767
                         cells, PLL pins sampled 57,834 times without a change
    signoff-pll          7 checks passed: 0 cells in the ring or over the body, 0 foreign
                         nets across the ring, PLL supply 2.55 mV (0.36%) at its pins,
                         read from the top --release run's voltage files
    handoff              46 views and the manifest, built in the sign-off checkout from the
                         run's databases and the top sign-off's parasitics

What changed since the run before
---------------------------------

- Partition port register skew (53.9 ps at SS, 8 of 226 over): the ECO's first round now
  puts a delay cell in front of the clock pin of each port register that is more than the
  skew target (limit less 12 ps) early, in up to four passes (here 56 cells over three
  passes; 24, 24 and 8 registers). After the full reroute the port registers lay -18.2 to
  +35.3 ps about the mean at SS, and sign-off read 31.5 ps.
- Partition hold at FF (-2.1 ps): the second round repairs hold with 12 ps of margin instead
  of 8. Its estimate was +12.0 ps at FF; its route took 10.6 ps of it (flow timing +1.4 ps),
  and sign-off read +1.4 ps. The route's loss is as large as in the run before, so the
  margin is only just enough.
- Top crossing at scan chain 12's end: the stitch ends every top chain on a core clock
  register that is neither a synchronizer's first stage nor a FIFO memory word, and stops
  if a chain has none. Chain 12 now ends on
  ``u_band_pipe.outbound[3].ctl_beam_column[1]``; ``crossings`` passes.
- The flat checks run one by one, so that the PLL and figure checks no longer wait on flat
  timing, and ``make signoff`` took 4 h 23 min instead of 6 h 13 min.

Weaknesses
----------

- The partition's functional hold margin at FF is 1.4 ps in sign-off; the incremental
  route after the second round loses about 10 ps against the repair's estimate.
- The flat timing check counts endpoints at exactly zero slack as failing (it searches with
  ``-slack_max 0``): its "28 failing endpoints" at SS are the lock-up latch ends, whose
  setup slack is 0.0 ps because they borrow time. Its verdict rests on the worst slack.
- This run's own top sign-off did not finish, so the top's verdict comes from a second run
  on the same databases, and the top's rows in runs/signoff.csv are still those of the run
  before (the ``--release`` run compared its figures with them).
