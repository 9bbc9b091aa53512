Clean-checkout make signoff of 89009fc: SIGNOFF PASS at both levels in the run's own steps
=========================================================================================

Run: ``make signoff`` on a clean checkout of commit 89009fc with an empty build folder,
started 08:07 and finished 12:56 (4 h 49 min), with nothing else running beside it.
tests/run_signoff.sh ran it in the same four phases and thread counts as the run before
(record "Clean-checkout make signoff of 2ff0278, and sign-off of its databases"). Commit
89009fc differs from 2ff0278 in signoff/pending (emptied), runs/signoff.csv, the picture
scripts, a Makefile comment and documents; no file that the flow reads changed.

Steps::

    phase 1  flow-stream-final passed in 3610 s, flow-stream-abstract passed in 114 s
    phase 2  flow-stream-eco-reroute passed in 3185 s   flow-top-final passed in 5818 s
             flow-stream-eco-round2 passed in 3041 s
             flow-stream-eco-views passed in 141 s
    phase 3  flow-top-eco-steps passed in 3233 s         signoff-stream passed in 2387 s
    phase 4  signoff-top passed in 3594 s                signoff-scan-sim passed in 314 s
             signoff-pll passed in 8 s                   signoff-flat-timing passed in 1698 s
                                                         signoff-figures passed in 236 s
             handoff passed in 417 s
    signoff: every step passed

The run's own sign-off steps::

    SIGNOFF PASS fte_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because ``make signoff`` runs sign-off with ``--record``: the
partition's 16 figures were written to runs/signoff.csv unchanged, and the top's 17
changed in four rows (cell area 5,701.74 to 5,716.13 um2, hold slack 1.217 to 0.42 ps,
power 371.897 to 372.584 mW, wire length 394,355 to 394,327 um). Those four rows were still
the top's figures from the run before the last one; this commit writes the new ones.
``levels`` at the top read this run's own partition report (PASS).

The run repeats the run before exactly
--------------------------------------

Every database of this run was compared with the same file of the run of 2ff0278:

- ``6_final.v`` and ``6_final.def`` of the partition's ``base``, ``base-eco1`` and
  ``base-eco`` variants and of the top's ``base`` and ``base-eco`` variants: the same
  MD5 sums;
- ``6_final.gds`` of the partition and of the top at ``base-eco``: the same records, 9,475,475
  and 16,867,055, equal apart from the dates in the library and structure headers (a
  record-by-record comparison in Python that blanks the BGNLIB and BGNSTR dates);
- the sign-off reports (``report.json``) of both levels against those of the
  ``--release`` runs that judged release 1.0: every figure and item text is equal apart
  from folder names and the simulation time.

So the ``--release`` verdicts recorded for release 1.0 were made on databases that this
run's own steps rebuild and sign off.

``signoff run --release`` on this run's databases
-------------------------------------------------

Afterwards ``signoff run --release`` judged this run's databases at both levels, in a
clean checkout of commit 6945220 (which adds this record, the run's figures in
runs/signoff.csv and documents to 89009fc) whose build folder links this run's
``build/flow``, one level after the other with nothing else running, at ``-j 12``:

``fte_stream`` (``--out build/signoff/fte_stream``, 13 min 38 s, 10.3 GB peak)::

    PASS  slack 36 of 36, clocks 10 of 10, drc 3 of 3, lvs 7 of 7, ir 2 of 2, goals 1 of 1, record 18 of 18 ...
    figures: ... power_mw=44.102 period_ns=0.8889 setup_slack_ns=0.028339 hold_slack_ns=0.001393 ...
    SIGNOFF PASS fte_stream: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``fte_top`` (``--out build/signoff/fte_top``, started after the partition's run had
written its report, 44 min 54 s, 13.0 GB peak)::

    PASS  slack 39 of 39, lvs 7 of 7, ir 3 of 3, drc 3 of 3, levels 1 of 1, goals 2 of 2, record 19 of 19 ...
    figures: ... power_mw=372.58 period_ns=2 setup_slack_ns=0 hold_slack_ns=0.00042 excepted_endpoints=942 ...
    SIGNOFF PASS fte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No check failed in either run. Release 1.0 therefore stands on this run's databases as
judged by ``--release`` too.

Figures
-------

The same as in the run before, since the databases are the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fte_stream``
     - ``fte_top``
   * - Setup, func SS / TT / FF (ps)
     - +28.3 / +211.2 / +238.1
     - 0.0 / 0.0 / +54.3 (lock-up latch ends, time borrowed)
   * - Hold, func SS / TT / FF (ps)
     - +17.6 / +15.1 / +1.4
     - +15.6 / +16.0 / +8.9
   * - Hold, shift SS / TT / FF (ps)
     - +17.6 / +15.1 / +1.4
     - +15.6 / +8.1 / +0.4
   * - Port register skew at SS
     - 31.5 ps (limit 44.4)
     - 9.5 ps ``fabric_clk``, 41.4 ps ``scan_clk``
   * - IR drop VDD
     - 0.73%
     - 1.79% (``VDD_PLL`` 0.18%)
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Power
     - 44.1 mW
     - 372.6 mW (19.8 mW own, 8 x 44.1 mW partitions)

Checks of the project on the same databases::

    signoff-flat-timing  setup at SS: worst 0.0 ps; hold at FF: worst +1.4 ps, 0 failing
                         endpoints; PASSED at both corners
    signoff-figures      SLVT 5.4% of 602,827 logic cells (at most 28%); readout latency
                         7 cycles in every partition (at most 8)
    signoff-scan-sim     23 passed, 0 failed (every chain's length and pattern, PLL pins)
    signoff-pll          7 checks passed; PLL supply 2.55 mV (0.36%) at its pins
    handoff              46 views and the manifest

The flat timing step of this run, at 89009fc, still counted the 28 lock-up latch ends at
exactly 0.0 ps of setup slack as "failing endpoints" at SS. Commit 266d68b counts an
endpoint as failing only below zero. ``make signoff-flat-timing`` of 266d68b on this run's
databases (``CHECK_OUT=build/checks/base-eco-flat``) gave the lines below; the rest of
both summaries (annotation counts, clock arrivals, worst 20 endpoints) is the same as the
run's own::

    setup at SS: worst 0.0 ps, total negative 0.0 ps, 0 failing endpoints, 28 at zero slack
    hold at FF: worst 1.4 ps, total negative 0.0 ps, 0 failing endpoints, 0 at zero slack
    check-flat-timing: PASSED (13:01 to 13:20)

The hand-off manifest says "tree dirty": the two sign-off steps had rewritten
runs/signoff.csv in the checkout before ``make handoff`` ran.

Weaknesses
----------

- The margins are unchanged: partition hold +1.4 ps at FF, top shift-mode hold +0.4 ps at
  FF. A run that changed any input of the flow could lose them.
- The four-state check ran on the RTL only in this run; ``make signoff`` gained its run on
  the final netlists afterwards (record "Four-state check on the final netlists").
