Clean-checkout make signoff
===========================

Run: ``make signoff`` on a clean checkout of commit 8f9e306 with an empty build folder,
8 threads per flow step, started 17:32 and finished 23:45 (6 h 13 min). Its sign-off rows
are in runs/signoff.csv.

Steps::

    flow-stream-final passed in 5381 s
    flow-stream-abstract passed in 99 s
    flow-stream-eco-reroute passed in 2676 s      flow-top-final passed in 5064 s
    flow-stream-eco-round2 passed in 2662 s
    flow-stream-eco-views passed in 114 s
    signoff-stream FAILED in 907 s
    flow-top-eco-steps passed in 3719 s
    signoff-top FAILED in 4098 s                  signoff-scan-sim passed in 419 s
    signoff-checks FAILED in 2170 s (flat timing; the PLL and figure checks did not run)
    handoff passed in 526 s

Verdicts::

    SIGNOFF FAIL fte_stream (not signed off): 26 passed; failed: slack, clocks
    SIGNOFF FAIL fte_top (not signed off): 26 passed; failed: crossings, slack, levels

Misses::

    fte_stream  fail hold/func/FF: -0.002066 ns, u_correlator.segment_sums[55]$_DFF_P_/QN
                to u_transform.b1_im[14]$_DFF_P_/D; 2 of 22159 endpoints miss
    fte_stream  fail port_skew/func/SS/core_clk: 0.05389 ns (at most 0.044445),
                u_ingress.smp_data_q[9]$_DFF_P_/CLK; 8 of 226 port registers over
    fte_top     fail qualified/u_report_backend.u_report_fifo.memory: scan_out[12] takes
                u_sample_fifo.u_sample_fifo.memory with no select, enable or clock gate
    fte_top     fail pending/hold/shift/FF: nothing fails under the pending row (removed)
    fte_top     fail fte_stream: report.json says FAIL (levels)
    flat timing hold at FF: worst -2.1 ps, 16 failing endpoints (the partition's two, in
                each placement); setup 0.0 ps at SS (lock-up latch ends)

Figures
-------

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
     - +37.3 / +215.8 / +250.5
     - 0.0 / 0.0 / +55.5 (latch ends, time borrowed)
   * - Hold, func SS / TT / FF (ps)
     - +18.2 / +15.7 / **-2.1**
     - +15.6 / +14.5 / +1.7
   * - Hold, shift SS / TT / FF (ps)
     - +18.2 / +15.7 / **-2.1**
     - +15.6 / +8.8 / +1.2
   * - Port register skew at SS
     - **53.9 ps** (limit 44.4)
     - 36.5 ps
   * - IR drop
     - 0.88%
     - 1.79%
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Power
     - 44.0 mW
     - 371.9 mW

Cause
-----

The partition that the earlier sign-off passed (runs/2026-12-23-eco-rounds.rst) was built on
a netlist synthesized on 2026-12-22, before the RTL freeze commit and the later flow changes
(57,400 cells). Built from the clean checkout, the partition's port tree spreads its
registers from -61 to +38 ps about the mean at SS after the full reroute, wider than the
limit on both sides, and the second round's hold repair with an 8 ps margin lost 10 ps to
its route. The top's timing passes in both modes. Its crossing miss comes from the
location-based scan stitch, which in this build ends chain 12 on a sample FIFO memory
register of the fabric clock. The flow changes that answer the partition's misses are in
runs/2026-12-23-eco-drift.rst and have not been routed yet. ``signoff run --release`` was
not run, since neither level passed.
