Top final stage and the first layout sign-off
=============================================

Runs: the ORFS final stage (``do-finish do-gds``) on the routed top of variant base,
``make flow-top-route-timing``, then ``signoff run signoff/fte_top.toml --only
structure,placement,macros,grid,routing,ir,corners,parasitics,slack,clocks,electrical,levels
-j 6 --out build/signoff/fte_top.layout``, on the files of commit 8e1687d. Design, bench,
DRC, LVS and the other checks were left out of this run.

The GDS merge first stopped on the SRAM and PLL cells, which have no layout of their
own::

    [INFO] GDS_ALLOW_EMPTY=fakeram.* fte_pll
    [ERROR] LEF Cell 'fte_pll' has no matching GDS/OAS cell. Cell will be empty.

The merge reads the setting as one regular expression, so it became
``fakeram.*|fte_pll`` and the GDS was written.

The flow's routed timing, with ``scan_en`` left free, reads::

    WC    setup WNS  -186.3 ps, TNS   -2209.2 ps, hold WNS     3.2 ps
    BC    setup WNS    95.0 ps, TNS       0.0 ps, hold WNS   -17.7 ps

Every one of the worst setup paths starts at a ``scan_in`` port or a lock-up latch, or
ends at ``scan_out``. Sign-off agrees in the functional mode, because the SI pins keep
their setup check under the one-period bound of the scan ports::

    setup/func/SS  -0.18577 ns, scan_in[13] to u_band_pipe.band_res_data[897]$_DFF_P_/SI; 24 of 13104 endpoints miss
    hold/func/FF   -0.017687 ns, u_band_pipe.band_res_data[750]$_DFF_P_/QN to u_reduce_tree.pair_sum[7]$_DFF_P_/SI; 80 of 13015 endpoints miss
    drop/VDD 5.3776 % (at most 2), 37.6 mV at u_stream6 (380.004, 98.28)
    slew/func/SS 62 pins over; worst u_fabric_clk_mux/u_clock_select/B2 1.384 ns (at most 0.32)

Placement, macros, grid, routing, corners, parasitics and clocks passed. The chains
start at the west ports and their first flops lie up to a die width away, so the scan
input bound needs either a pipeline flop at each port or a budget that fits the shift
clock. The worst drop is at ``u_stream6`` in the south row; its cause has not been
studied yet. The worst slew sits on the fabric clock mux's select pins. These are the
next fixes, and signoff/pending carries each figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS
     - -185.8 ps (scan ports), functional paths positive
   * - Hold, func, FF
     - -17.7 ps, 80 endpoints at SI pins
   * - IR drop VDD, VSS
     - 5.38%, 5.16% (limit 2%)
   * - Router violations
     - 0
