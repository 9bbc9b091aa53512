Top sign-off of the second layout
=================================

Run: ``make signoff-top JOBS=10`` (``signoff run signoff/fte_top.toml --record``) on the
layout of runs/2026-12-22-top-route-2.rst, with the partition of port tree run A, on
the files of commit 7fe0f1c. Verdict FAIL: 25 checks passed, crossings, slack, clocks and
levels failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (runs/2026-12-22-top-signoff-first.rst)
     - Second layout
   * - Setup, func, SS / TT / FF
     - -185.8 / +11.5 / +95.0 ps
     - -121.3 / +22.8 / +101.9 ps
   * - Hold, func, SS / TT / FF
     - +3.2 / -9.3 / -17.7 ps (80 endpoints at FF)
     - -3.1 / -2.6 / -4.5 ps (1 endpoint)
   * - Hold, shift, SS
     - -276.3 ps, 269 endpoints
     - -99.1 ps, 164 endpoints
   * - Removal, shift, SS
     - -61.0 ps, 18 endpoints
     - pass
   * - IR drop VDD / VSS / VDD_PLL
     - 5.38% / 5.16% / 1.19%
     - 1.78% / 1.71% / 0.18% (limit 2%)
   * - Slew misses
     - 62 pins (test mode net, 1.38 ns)
     - 0 data pins; one clock pin at 77.2 ps against 60 ps at TT
   * - equiv, rtl, gatesim
     - fail
     - pass
   * - DRC (judged), LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - Power, workload
     - \-
     - 369.9 mW, each partition at the 43.8 mW of its own run

The remaining setup misses are seven paths from lock-up latches into partitions'
``scan_in`` pins in the functional mode::

    setup/func/SS  -0.12133 ns, scan_lockup_6_0/Q to u_stream1/scan_in[1]; 7 of 13516 endpoints miss

The latch takes the band's late clock branch (1.18 ns at its falling edge) and drives
the partition pin over an unbuffered 44 fF wire, while the partition's clk pin sees the
early tap (1.18 ns at the next rising edge, 0.105 ns setup in its view). Clocking those
latches from the partition's tap, or buffering the wire, is the fix. The shift-mode hold
misses sit at the FIFO pointer synchronizers' first stages: the fabric tree was delayed
by 11 buffers to the core registers' mean in the flow's estimate, and after routing it
still arrives early at those stages.

crossings failed on one crossing, the top bit of the rejected-window count, which
synthesis now shares between the binary and Gray registers. With that name added to the
synchronizer entry, ``signoff run --only crossings`` passed
(build/signoff/fte_top.crossings).

The project's checks on the same databases: ``make check-pll`` passed 7 checks (no cell
or foreign net in the ring, only VDD_PLL and VSS over it, PLL supply 0.36% of 0.7 V),
``make check-figures`` passed (SLVT 6.1% of the top's cells and 4.2% of the design's,
readout latency 7 cycles in every partition), ``make scan-sim-stream`` and
``make scan-sim-top`` passed on the final netlists (9 and 23 checks), and
``make check-flat-timing`` failed: setup -201.3 ps at SS on the same lock-up path, hold
-4.1 ps at FF on 30 endpoints, and drivers without parasitics (dummy clock loads and
unread ports). The PLL check's branch for routed wires crashed on vias at first and was
mended; that branch has not been run on a doctored database.
