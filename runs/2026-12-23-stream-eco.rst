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
     - the two pins' nets left as routed (flow/fte_stream/eco_keep_pins.txt), at most 30
       router passes; see below
