Partition clock tree and the unbuffered scan enable
===================================================

Runs: ``make flow-stream-cts FLOW_VARIANT=base FLOW_THREADS=6``, twice on the placement
without scan chains, then ``make flow-stream-place flow-stream-cts`` again from global
placement once the chains were stitched there. Figures are from placement parasitics
with SS and FF loaded together.

The tree is built with ``BUFx12_ASAP7_75t_L`` and the clock wire estimate on M5
(``flow/lib/clock_prepare.tcl``). The five SRAM clock pins are taken off the net before
the tree is built and are hung on the nearest leaf of the register tree afterwards
(``flow/lib/clock_finish.tcl``)::

    clock_finish: u_accumulator.u_bank0.u_mem/clk on clknet_leaf_70_clk_regs, driver clkbuf_leaf_70_clk_regs 16.3 um away
    clock_finish: u_sample_ram.u_mem/clk on clknet_leaf_101_clk_regs, driver clkbuf_leaf_101_clk_regs 9.6 um away

The same hook reads the functional SDC again with the tree built and then repairs setup and
hold at both corners with a hold margin of 10 ps.

Cause
-----

The first run repaired timing but left every scan flop's SE pin with a slew of 105 ns.
The stage report reads::

    u_correlator.line_segment[2].segment[195]$_DFF_P_/SE  320.00 105287.41 -104967.41 (VIOLATED)
    max slew violation count 10799

The scan enable drives 10,792 pins. The functional SDC holds it at 0 by case analysis, so
placement's ``repair_design`` took the net for a constant and never buffered it.

Fix
---

``clock_finish.tcl`` now removes the case analysis on ``scan_en`` and runs
``repair_design`` before ``repair_timing``. The net then got its buffer tree (828 buffers
in 3 nets), and the shift paths into SI get hold repair in the flow. The SDC written by the
stage (``4_cts.sdc``) keeps the enable free for global routing as well. Sign-off's modes
still hold it by case analysis.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold WNS
     - Slew violations
     - Hold buffers
     - Cells
     - Cell area (um2)
   * - no chains, first hook
     - +83.1
     - +9.9
     - 10,799
     - 3,805
     - \-
     - \-
   * - no chains, repair_design added
     - +106.6
     - +9.4
     - 0
     - 3,805
     - 63,876
     - 9,525
   * - chains stitched
     - +113.5
     - +9.4
     - \-
     - 6,665
     - 65,461
     - 9,681

Cell area leaves out the SRAMs and the tap cells. With chains stitched, placement gave
+182.1 ps at SS before the tree.

Hold buffers
------------

About half of the 1,038 hold endpoints of the run without chains were SRAM inputs. The
``fakeram`` views ask for 50 ps of hold at every corner, and a typical write data path
took three or four ``BUFx2`` cells at FF::

    u_accumulator.bank[2].result[12]$_DFFE_PP_/QN -> hold8103 -> hold5494 -> _054630_ -> hold5495 -> place3037 -> hold5496
      -> u_accumulator.u_bank2.u_mem/wd_in[12]   slack 16.7 ps (fast)

The stitched chains added 2,860 hold buffers on the short paths from one scan flop's QN
to the next one's SI. The register tree reaches the flops at 432 ps at SS and at
about 220 ps at FF. Because the clock gates sit halfway up the tree, the gating checks see
250 ps of skew.

Not checked here: clock-pin slew and port-register skew against sign-off's limits, which
the sign-off run of the routed block judges.
