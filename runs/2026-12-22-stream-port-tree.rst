Partition port register tree
============================

The first routed partition missed the port register window: registers on port paths
must see the clock within 44.4 ps (5% of the period) of the mean arrival of all
registers, and the result registers at the block's south edge were 68.4 ps late. The
stock tree balances its own sinks, and those at the edges come out late.

flow/lib/port_clock_tree.tcl now takes the registers that a port reaches through logic
off the clock before the tree is built, and gives them a tree of their own after it:
one leaf buffer for every twelve registers in a 30 um tile, up to four leaves on a
branch buffer, the branches on a trunk buffer, and a chain of buffers ahead of the trunk
that brings their mean arrival to the others' mean. A branch that lags by more than
25 ps is fed from ahead of the trunk. A first version that moved late registers onto
taps higher up the existing tree loaded those taps and made other branches late
(+34 to +61 ps), and was dropped.

Run A (variant base): the tree aimed at the mean, without the chains' end registers.
At the clock tree stage the port registers sat -9.1 to +19.2 ps from the mean. The full
``signoff run`` (``make signoff-stream``, recorded in runs/signoff.csv) then read::

    port_skew/func/SS/core_clk: 0.076636 ns (at most 0.044445), u_magnitude.unit[0].result[9]$_SDFF_PP1_/CLK at 0.4098, mean 0.3332; 63 of 228 port registers over
    port_skew/func/TT/core_clk: 0.070438 ns (at most 0.044445), ...; 3 of 228 port registers over
    hold/func/FF: -0.002711 ns, u_correlator.line_segment[5].segment[43]$_DFF_P_/QN to u_correlator.tree[11].first_rows[25]$_DFF_P_/D; 3 of 22159 endpoints miss
    slew/func/SS: 31 pins over; worst place3082/A 0.4343 ns (at most 0.32)
    drop/VDD: 1.0647 % (at most 1), 7.45 mV at clkbuf_port_delay_0 (55.674, 45.63)

At TT and FF only three registers were over, the ends of scan chains, which the sign-off
counts as port registers (scan_in and scan_out) and the tree did not. At SS the routed
trunk and branches came out later than the placement estimate, and 63 registers were
over. The six delay buffers stacked at one spot made the block's worst drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 5a04d47)
     - Run A
   * - Port register skew, SS / TT / FF
     - 68.4 / 62.6 / 61.0 ps, 52 over
     - 76.6 / 70.4 / 67.0 ps, 63 / 3 / 3 over
   * - Setup slack, SS
     - +57.9 ps
     - +69.3 ps
   * - Hold slack, FF
     - +4.5 ps
     - -2.7 ps (3 endpoints)
   * - Slew misses, SS
     - 0
     - 31 pins
   * - IR drop VDD / VSS
     - 0.74%
     - 1.06% / 1.66%
   * - DRC, LVS, equiv, rtl, gatesim, mutants, coverage
     - pass
     - pass

Run B (variant v3) counted the chains' end registers as port registers (228, as the
sign-off counts them), aimed the tree 20 ps ahead of the mean, built the delay chain of
BUFx4 cells 5 um apart, and raised the slew margin to 30%. A hold margin of 20 ps there
ran repair out of buffers (RSZ-0060 after 12,492 hold buffers); with 15 ps the tree stage
ended with the port registers 1 to 27 ps ahead of the mean and 9,441 hold buffers, and
global routing had no overflow. Its detailed routing was stopped in its second pass
together with the top's (see runs/2026-12-22-top-route-2.rst), so run B has no routed
result, and the flow keeps run A's settings. Run B's settings are the next step for the
open port skew, slew, hold and drop items of the partition.
