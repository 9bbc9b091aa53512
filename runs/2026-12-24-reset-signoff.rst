Clean-checkout make signoff of 666510d: data registers reset, one top slew pin over
===================================================================================

Run: ``make signoff`` on a clean checkout of commit 666510d with an empty build folder,
started 18:59 on 2026-12-24 and finished 00:34 (5 h 35 min; make's exit status 2, from
the failed top sign-off step). For the first 38 minutes a CI pre-check (``.ci/run`` in another clean clone, at
the lowest priority with ``JOBS=3``) ran beside it, which slowed phase 1 from 3,610 s to
4,529 s; thread counts were pinned as always, so the results do not depend on it.

Commit 666510d differs from the run of 89009fc (record "Clean-checkout make signoff of
89009fc") in one design change: every data register of the frequency estimator and the
timing interpolator takes the module reset. Its reason is the failing four-state check on
the final netlists (record "Four-state check on the final netlists": unknown frequency
fields in ``r10_sram_two_captures`` from four-state gate pessimism on the unreset product
and factor registers). Both units are in the top, so the partition is unchanged.

Steps::

    phase 1  flow-stream-final passed in 4529 s, flow-stream-abstract passed in 155 s
    phase 2  flow-stream-eco-reroute passed in 3442 s   flow-top-final passed in 5862 s
             flow-stream-eco-round2 passed in 2823 s
             flow-stream-eco-views passed in 139 s
    phase 3  flow-top-eco-steps passed in 3161 s        signoff-stream passed in 2214 s
    phase 4  signoff-top FAILED (SIGNOFF FAIL)          signoff-scan-sim passed in 338 s
             signoff-pll passed in 12 s                 signoff-fourstate passed in 4940 s
                                                        signoff-flat-timing passed in 1781 s
                                                        signoff-figures passed in 233 s
             handoff passed in 559 s
    signoff: some steps failed (see the lines above)

The run's own sign-off steps::

    SIGNOFF PASS fte_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fte_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition repeats the run before exactly
--------------------------------------------

``6_final.v`` and ``6_final.def`` of the partition's ``base``, ``base-eco1`` and
``base-eco`` variants have the same MD5 sums as in the run of 89009fc, and its sign-off
figures are the same (setup +28.3 ps SS, hold +1.4 ps FF, port register skew 31.5 ps,
IR drop 0.75%, 44.1 mW). The top's synthesized netlist equals the trial synthesis of the
four-state record but for Yosys's source line attributes (the comments added above the
two modules moved the lines).

The one miss: slew at one band register input
---------------------------------------------

``electrical`` at the top::

    fail slew/func/SS: 1 pins over; worst u_band_pipe.outbound[0].acc_rd_offset_column[3]$_DFF_P_/D 0.3209 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst u_band_pipe.outbound[0].acc_rd_offset_column[3]$_DFF_P_/D 0.3209 ns (at most 0.32)

The same pin reads 0.3054 ns at TT and 0.2972 ns at FF, within the limit. Its net
(``net4195``) is driven by a placement buffer ``place4197`` (``BUFx5_ASAP7_75t_L``) at
x = 227 um and loads the ``acc_rd_offset_column[3]`` registers of two band columns at
x = 82 and 223 um: 30.8 fF of wire. The top's ECO saw it and left it::

    eco: slew at u_band_pipe.outbound[0].acc_rd_offset_column[3]$_DFF_P_/D left: no driver cell or a kept net

The net is on the ECO's guard list of nets with less than 150 ps of functional setup slack
at SS in the base layout, which the ECO marks do-not-touch so that no buffer lengthens
those paths, and the slow-wire repair skipped every kept net. Its path has 122.9 ps of
setup slack at SS on the final database.

A probe on this run's final database (OpenROAD, the run's SPEF at both corners) resized
the driver in place: at ``BUFx6f_ASAP7_75t_L`` the pin's slew is 313.3 ps (no pin over the
limit at SS) and the path's setup slack grows from 122.9 to 134.7 ps. The ECO now does
that for a kept net of the guard list: it upsizes the net's buffer or inverter one size at
a time until the pin is within the limit, and still leaves alone the nets kept as routed
for pin access (flow/lib/eco.tcl, ``eco_upsize_slow_driver``). The same probe, calling the
changed ``eco_split_slow_wires`` on this database with the net kept, printed::

    eco: driver place4197 of net4195 upsized BUFx5_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L for the slew at u_band_pipe.outbound[0].acc_rd_offset_column[3]$_DFF_P_/D (313.3 ps, at most 320.0)

signoff/pending lists the two items. ``signoff run --only electrical`` on this run's
databases with those rows, in a clean checkout of the commit that adds them, read::

    OPEN  electrical   11 of 13 items passed, 242 s

That change has not run in the flow yet: the ECO step and the top's sign-off need a new
run (about two hours on this run's base layout, and the full ``make signoff`` for the
clean-checkout proof). The partition's ECO rounds never reached that branch in this run
or the run before (no such line in their logs), so they do not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fte_top``, run of 89009fc
     - ``fte_top``, this run
   * - Setup, func SS / TT / FF (ps)
     - 0.0 / 0.0 / +54.3
     - 0.0 / 0.0 / +83.4 (lock-up latch ends at SS and TT, time borrowed)
   * - Hold, func SS / TT / FF (ps)
     - +15.6 / +16.0 / +8.9
     - +22.6 / +17.3 / +10.0
   * - Setup, shift SS (ps)
     - +1,812
     - +1,861
   * - Hold, shift SS / TT / FF (ps)
     - +15.6 / +8.1 / +0.4
     - +19.3 / +13.6 / +2.9
   * - Slew, worst pin at SS
     - within the limit
     - 0.3209 ns against 0.32 (one pin, above)
   * - Clock pin slew at TT
     - 30.7 ps
     - 32.1 ps
   * - Cell area (um2), synthesized cells
     - 5,716.13, 33,208
     - 5,757.61, 33,839
   * - IR drop VDD
     - 1.79%
     - 1.79%
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Power
     - 372.6 mW
     - 372.6 mW
   * - Wire length
     - 394,327 um
     - 393,538 um

``runs/signoff.csv`` takes the top's five changed rows from this run's ``--record``
(cell area, hold slack, power, synthesized cells, wire length).

Checks of the project on this run's databases::

    signoff-fourstate    17 passed, 0 failed with every state element unknown at time 0;
                         17 passed, 0 failed from known random states, and 17 passed, 0
                         failed from their inverses
    signoff-flat-timing  setup at SS: worst 0.0 ps, 0 failing endpoints, 27 at zero slack
                         (lock-up latch ends); hold at FF: worst 1.4 ps, 0 failing
                         endpoints; PASSED at both corners
    signoff-pll          7 checks passed; PLL supply 2.55 mV (0.36%) at its pins
    signoff-figures      SLVT 5.4% of 603,262 logic cells; readout latency 7 cycles in
                         every partition
    signoff-scan-sim     23 passed, 0 failed

So the four-state miss of the run of 89009fc is gone: with unknown power-up state every
report word of ``r10_sram_two_captures`` is known and right in the final netlists.

Weaknesses
----------

- The top is not signed off at this commit: one pin over the slew limit by 0.9 ps at SS.
  signoff/pending lists it. The ECO's fix is written and was tried on this database by a
  probe only.
- Partition hold at FF is still +1.4 ps (unchanged databases).
- The mutant run at the top keeps the same four survivors as before; one of them
  (``u_freq_estimator.y_operand``) now sits at a shifted line.
