Partition placement at the planned floorplan
============================================

Run: ``make flow-stream-place flow-stream-abstract FLOW_VARIANT=base FLOW_THREADS=6``
at commit 507b18a, slow corner, ideal clocks with estimated placement parasitics.

The partition was synthesized at the slow corner with LVT first and no adder map, given
the 1.3:1 portrait core at 56% starting utilization, and placed at a density of 0.62.
The timing report of ``flow/lib/report_timing.tcl`` reads::

    setup at WC: WNS 174.3 ps, TNS 0.0 ps, 0 failing endpoints
       174.3 ps  u_control -> u_correlator  u_control.replica_word[6].word[23]$_DFF_P_/QN -> u_correlator.tree[13].first_rows[5]$_DFF_P_/D
       175.7 ps  u_magnitude -> u_accumulator  u_magnitude.unit[1].result[0]$_SDFF_PP1_/QN -> u_accumulator.bank[0].word[125]$_DFFE_PP_/D

and the detailed placer::

    Design area 15108 um^2 56% utilization.

The worst path leaves a replica register with a fanout of 15 (177 ps slew) into the
first carry-save row of a segment tree. It has 20% of the period to spare, so no RTL
change followed. The second group runs from the magnitude results through the
saturating add into the accumulator's write word.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (synthesis)
     - 57,400 (54,320 without buffers)
   * - Flops
     - 10,742, all scan flops after the swap
   * - SLVT share
     - 8.8%
   * - Utilization after detailed placement
     - 56%
   * - WNS, TNS at SS
     - +174.3 ps, 0

Not checked in this run: hold (no clock tree yet), routing, and the scan chains, which
were not yet stitched.
