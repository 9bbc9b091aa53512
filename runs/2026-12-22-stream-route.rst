Partition routing, GDS and the first sign-off run
=================================================

Runs: ``make flow-stream-route`` and then ``make handoff-stream`` (``FLOW_VARIANT=base
FLOW_THREADS=6``) from the clock tree with stitched chains, then
``signoff run signoff/fte_stream.toml -j 6 --out build/signoff/fte_stream``.

Global routing on M2 to M5 met no overflow, and detailed routing converged in its sixth
pass::

    Total          2455732        605234           24.65%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 14789.      (pass 0)
    [INFO DRT-0199]   Number of violations = 0.          (pass 6)
    [INFO DRT-0267] cpu time = 03:34:15, elapsed time = 00:37:54, memory = 18592.68 (MB), peak = 20887.09 (MB)

The repair at global route found no setup violation and added 635 hold buffers. The
ASAP7 technology LEF has no antenna rules, so the antenna repair found nothing to do
(``ANT-0002 Found 0 net violations``). The routed timing of ``flow/lib/route_timing.tcl``
at each corner, with the SPEF read for each, was::

    slow  setup WNS    85.5 ps, TNS       0.0 ps, hold WNS    24.3 ps
    fast  setup WNS   287.8 ps, TNS       0.0 ps, hold WNS    -4.4 ps

Sign-off
--------

The run ended in ``SIGNOFF FAIL`` with 23 checks passed. Routing, DRC, LVS, grid, IR drop
(0.75%, limit 1%), power (43.5 mW), equivalence, gate-level simulation and the bench passed.
These failed::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    fail slew/func/SS: 12 pins over; worst _077456_/B 0.3355 ns (at most 0.32), _077395_/B 0.3354 ns (at most 0.32)
    fail hold/func/FF: -0.00435 ns (at least 0), u_correlator.segment_sums[54]$_DFF_P_/QN to u_transform.a1_im[13]$_DFF_P_/D; 4 of 22159 endpoints miss
    fail port_skew/func/SS/core_clk: 0.068219 ns (at most 0.044445), u_result.res_data[13]$_SDFFE_PN0P_/CLK at 0.3916, mean 0.3233; 57 of 228 port registers over
    error run: runs/signoff.csv has no row for fte_stream: run once with --record, and commit it

Diagnosis
---------

The slew misses sit on flop outputs with four loads over long wires, for example
``u_magnitude.unit[3].result[5]`` (an ``SDFHx1``) into the accumulator. The global-route
estimate kept them under 320 ps, and the extracted wires put them 5% over.

The hold miss runs between two registers whose clocks arrive 99 ps apart at FF (173 ps
and 272 ps). With that skew, the routed parasitics moved the path by 14 ps against the
global-route estimate, which the margin of 10 ps did not cover. Of all endpoints at FF, 242
had less than 10 ps of hold slack and 2,617 less than 15 ps.

The port skew comes from the register tree itself. At FF the register clock pins arrive
between 190 and 285 ps, with most between 190 and 220 ps and a second group from 230 to
285 ps. The late result registers hang on leaf buffers that take 82 ps at FF (for example
``clkbuf_leaf_413_clk_regs``) against about 23 ps for the others. Three trials of the tree
step alone were judged with placement parasitics at FF (worst port register against the
mean, and registers over the 44 ps limit):

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Worst port register
     - Over 44 ps
     - Setup WNS after repair
   * - stock clustering (the routed run above)
     - 47.9 ps
     - 24
     - +113.5
   * - ``-balance_levels``
     - 47.9 ps
     - 24
     - +113.5
   * - cluster size 16, diameter 20 um
     - 65.2 ps
     - 64
     - +70.9
   * - cluster size 10, diameter 40 um
     - 51.4 ps
     - 40
     - +107.2

None beat the stock clustering, and placement parasitics read 17 ps less skew than the
routed block. The tree was kept as it was, and the miss is listed as open.

Fix
---

``SLEW_MARGIN`` of 20% and ``CAP_MARGIN`` of 10% for the repair at global route, and a
hold margin of 15 ps (from 10). Only global routing and the later stages were run again,
so the tree in this database was built and repaired with the old margin of 10 ps.

Second run
----------

The repair at global route now resized 16 cells, added 82 buffers for slew and 3,002 hold
buffers (635 before). Detailed routing again ended with no violation (36 minutes), and
``signoff run signoff/fte_stream.toml -j 6 --record`` ended in ``SIGNOFF FAIL`` with 25
checks passed and only these two failing::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    fail port_skew/func/SS/core_clk: 0.06841 ns (at most 0.044445), u_result.res_data[13]$_SDFFE_PN0P_/CLK at 0.3921, mean 0.3237; 52 of 228 port registers over

Figures from the sign-off reports (``build/signoff/fte_stream/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup WNS, SS
     - +85.5 ps
     - +57.9 ps
   * - Hold WNS, FF
     - -4.35 ps (4 endpoints)
     - +4.5 ps
   * - Slew misses at SS
     - 12
     - 0
   * - Port register skew, SS
     - 68.2 ps
     - 68.4 ps
   * - Placed cells
     - 66,130
     - 68,545
   * - Cell area, utilization
     - 9,733 um2, 59.8%
     - 9,916 um2, 60.5%
   * - Router and DRC markers
     - 0, 0
     - 0, 0
   * - IR drop
     - 0.75%
     - 0.74%
   * - Power
     - 43.5 mW
     - 43.6 mW

Still open: the port register skew (cause above). An ``[[allow]]`` entry for the unread
``test_mode`` input was added to the sign-off configuration after this run had read it, and
the structure check has not been run again since. SRAM timing rests on the typical-only
``fakeram`` views, so the paths through them are estimates. The cell count (68,545 placed,
57,400 after synthesis) is well above the plan of 27,000.

``test_mode`` is a partition port that the partition's RTL never reads. The sign-off
configuration needs an ``[[allow]]`` entry for it with that reason, and the figures need a
run with ``--record``.
