Partition ECO on the routed database
====================================

Run: ``make flow-stream-eco-steps`` (flow/fte_stream/eco.tcl with flow/lib/eco.tcl) on the
routed partition of port tree run A (variant ``base``, runs/2026-12-22-stream-port-tree.rst),
writing variant ``base-eco``, 8 threads.

The routed partition of run A missed four items at sign-off: port register skew (76.6 ps
from the mean at SS against 44.4), hold at FF (-2.7 ps on 3 endpoints), slew on 31 pins
and the 1% drop limit at the port tree's stacked delay buffers. The ECO measures every
register's clock at SS and FF with the flow's extraction, and its first readings agree
with sign-off where both look at the same thing::

    eco: before           slow setup    69.3 ps, hold    28.6 ps
    eco: before           fast setup   278.1 ps, hold    -2.7 ps
    eco: 0 stages bypassed, slow: port registers -10.7 to +56.2 ps from the mean
    eco: 0 stages bypassed, fast: port registers -4.6 to +41.0 ps from the mean

Five port registers (the chains' end registers and two more that sign-off counts) hung on
the main tree, up to 77 ps late. The ECO moves them to the nearest port tree leaf, and
bypasses delay stages of the port tree from the root end. The first stage is slow from
the root's slew, which passes on to the next stage once it is bypassed, so each bypassed
stage saves the delay of the stage after it (about 23 ps at SS and 14 ps at FF). One
stage is the best count::

    eco: 1 stages bypassed, slow: port registers -33.7 to +33.2 ps from the mean
    eco: bypass 1 of 6 delay stages, worst port register 36.2 ps from the mean (limit 44.4)

The other five stages move onto a line 5 um apart that ends at the trunk buffer, where
they had stood in one spot and made the block's worst drop.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold margin
     - Hold buffers
     - Result
   * - 1
     - 10 ps
     - 397
     - stopped by hand: the delay-chain model counted the first stage's slow input, and
       chose no bypass
   * - 2
     - 8 ps
     - 397
     - detailed routing stopped in its third pass with DRT-1231 (no access point on
       ``u_correlator.shadow_group[14].group[26]`` D)
   * - 3
     - 8 ps
     - 397
     - the nets within 3 um of each such pin unrouted and routing restarted: a second pin
       (``shadow_group[13].group[22]`` D) stopped it again, and the third round ended after
       64 passes with 964 faults, 787 of them metal spacing on M1 and M2 between the gated
       trees' double-spaced root nets (``clknet_0_u_correlator.shadow_group[*]``) and the
       rails. The result was dropped.
   * - 4
     - 3 ps
     - 251
     - the two pins' nets left as routed (flow/fte_stream/eco_keep_pins.txt): the router
       stopped again at ``shadow_group[14].group[26]`` D in its third pass
   * - 5
     - 3 ps
     - 251
     - the same, with new cells also held 3 um from those flops: the same pin stopped it
       again, so the fault does not come from the cells or nets that the ECO adds there
   * - 6
     - 8 ps
     - 353
     - every signal net unrouted after the edits and the partition routed again in full by
       the flow's own global and detailed routing (``make flow-stream-eco-reroute``,
       ``SKIP_INCREMENTAL_REPAIR=1``): 4 router passes to 0 violations, 39 minutes of
       detailed routing at 8 threads beside the top's runs

Result
------

``make signoff-stream`` (``signoff run signoff/fte_stream.toml -D variant=base-eco --record``)
on attempt 6 gave SIGNOFF FAIL with 24 checks passed. Port register skew, the drop and the
die-area goal pass; the clocks and ir checks fail only on the pending rows that no longer
have a miss under them, and those rows are removed. ::

    port_skew/func/SS/core_clk: 0.034184 ns (at most 0.044445), u_ingress.smp_data_q[12]$_DFF_P_/CLK at 0.3302, mean 0.3644; 0 of 228 port registers over
    drop/VDD: 0.797 % (at most 1), 5.58 mV at clkbuf_port_trunk (55.296, 45.09)
    drop/VSS: 0.87557 % (at most 1), 6.13 mV at clkbuf_port_trunk (55.296, 45.36)
    slew/func/SS: 1 pins over; worst u_transform.w1_re[4]$_DFF_P_/D 0.3293 ns (at most 0.32)
    hold/func/FF: -0.018413 ns (at least 0), u_correlator.line_segment[5].segment[276]$_DFF_P_/QN to u_correlator.tree[10].first_rows[49]$_DFF_P_/D; 12 of 22159 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Port tree run A
     - ECO, attempt 6
   * - Port register skew, SS / TT / FF
     - 76.6 / 70.4 / 67.0 ps, 63 / 3 / 3 over
     - 34.2 / 25.1 / 20.4 ps, none over
   * - Setup slack, SS / TT / FF
     - +69.3 / +237.3 / +279.4 ps
     - +46.0 / +225.7 / +262.1 ps
   * - Hold slack, SS / TT / FF
     - +28.6 / +12.8 / -2.7 ps (3 endpoints)
     - -8.1 / -13.5 ps (1 endpoint) / -18.4 ps (12 endpoints)
   * - Slew misses, SS
     - 31 pins, worst 0.434 ns
     - 1 pin, 0.329 ns
   * - IR drop VDD / VSS
     - 1.06% / 1.66%
     - 0.80% / 0.88%
   * - Utilization, power
     - 60.8%, 43.8 mW
     - 60.9%, 43.8 mW
   * - DRC, LVS, equiv, rtl, gatesim, mutants, coverage
     - pass
     - pass

Hold got worse because routing every net again moved the clock tree's wires too: in the
correlator, ``line_segment[5]`` registers now see the clock 104 ps before the adder tree's
first rows at FF, and the ECO repaired hold against the parasitics of the old routing. The
one SS and TT miss is ``u_magnitude.unit[4].fraction[11]``, a port register that the ECO
hung on a port tree leaf, fed through its SI pin by its neighbour on the main tree. A
hold-only ECO on the rerouted database is the next step; whether its incremental routing
meets DRT-1231 again has not been tried. ``make scan-sim-stream FLOW_VARIANT=base-eco``
passed (9 checks, chains of 2,685 and 2,686 flops). Flat timing and the figures check have
not run on this variant, since the top has no routed ECO result.

A second, hold-only round on the rerouted database (``make flow-stream-eco-steps
FLOW_VARIANT=base-eco``, hold margin 8 ps) found 32 endpoints under the margin, added 67
hold buffers and left 145 nets to route. Its incremental detailed routing stopped in the
first pass::

    [ERROR DRT-1231] Pin u_accumulator.bank\[1\].word\[118\]$_DFFE_PP_/SE does not have access point

on a pin the round did not touch, in a database that the flow's own steps had just routed
clean. Incremental detailed routing on these databases is therefore not usable with this
router, and every ECO has to be routed in full: about 40 minutes of detailed routing for
the partition and, by the first full route, 40 to 50 for the top. No database was written.
