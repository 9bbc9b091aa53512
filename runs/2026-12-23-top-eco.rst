Top ECO on the routed database
==============================

Run: ``make flow-top-eco-steps`` (flow/fte_top/eco_guard.tcl, then flow/fte_top/eco.tcl with
flow/lib/eco.tcl) on the second routed top (variant ``base``,
runs/2026-12-22-top-signoff-second.rst), writing variant ``base-eco``, 6 threads. Both runs
below read the partition's views of port tree run A, since the partition's own ECO was
routing beside them.

The second layout missed at sign-off on seven lock-up latch paths into partitions'
``scan_in`` pins (setup -121.3 ps at SS), on shift-mode hold at the FIFO pointer
synchronizers (-99.1 ps at SS, 164 endpoints), on one SI hold path (-4.5 ps at FF) and on
one clock pin's slew (77.2 ps against 60 ps at TT). The ECO session reads the shift-mode
constraints, and its first reading equals sign-off's::

    eco: before           WC   setup  1886.2 ps, hold   -99.1 ps
    eco: before           BC   setup  2096.4 ps, hold   -65.9 ps

Edits
-----

- Lock-up latches. The 27 latches on the core tree that feed a partition's ``scan_in``
  stood beside the element before them and took a band or centre leaf, which opens
  them half a period after the partition's own ``clk`` pin. Each now stands beside the
  pin it feeds and is clocked from that partition's ``clk`` net through a BUFx4 of its
  own. Latches on the fabric tree stay, since they mark a crossing that the crossing
  list names.
- PLL-side fence. The region that blockages.tcl makes has no group, so the legalizer
  never held its members to it, and the 27 clamp cells stood 410 um east of the ring
  (``make check-floorplan`` fails ``pll-neighbours`` on the placed top). They are moved
  back into the fence.
- Clock pin slew. The driver of ``clknet_2_2__leaf_core_clk_band0`` goes from BUFx8 to
  BUFx12f (its sink ``u_band_pipe.outbound[0].cfg_data_column[11]`` read 83.7 ps at SS).
- Fabric scan leg. A BUFx2 ahead of the fabric clock mux's scan input gained 0.7 ps of
  shift-mode hold (-99.1 to -98.4 ps), so none is kept: paths in both directions
  between the trees miss by about the same amount, and delaying one tree only moves the
  miss.
- Repair: slew and capacitance, then hold in shift mode with an 8 ps margin.

First run
---------

The first run repaired hold in shift mode with 1,956 buffers and routed clean (3,559 nets,
four router passes). The flow's routed timing of the result (build/flow/reports, variant
``base-eco``) read::

    func   WC  setup WNS   -36.3 ps, TNS    -367.8 ps, hold WNS     7.4 ps
    func   BC  setup WNS     0.0 ps, TNS       0.0 ps, hold WNS     3.4 ps
    shift  WC  setup WNS  1696.0 ps, TNS       0.0 ps, hold WNS     7.4 ps
    shift  BC  setup WNS  2022.7 ps, TNS       0.0 ps, hold WNS    -9.0 ps

and slew at the clamp's inputs of up to 1.49 ns. Two causes: hold buffers in shift mode
went onto paths that bind the functional setup (the sample FIFO's read mux into
``u_capture_seq.smp_data``, eight buffers deep), and a moved cell's nets kept their old
extracted wires in the session, so slew repair did not see the clamp's new 410 um inputs.
That result was dropped.

Second run
----------

flow/fte_top/eco_guard.tcl times the functional mode first and writes every net whose
driver has less than 150 ps of setup slack at SS (3,323 nets). The ECO leaves those out of
hold repair, and repairs slew on placement estimates with the test inputs and the PLL's
lock freed from case analysis, before it reads the SPEF again for hold.

The second run left 1,005 hold buffers' worth of repair to the unguarded nets (258 endpoints
under the 8 ps margin, all repaired in the session's estimate: hold +14.7 ps at SS and +8.0 ps
at FF in shift mode). Its detailed routing stopped in the third pass::

    [ERROR DRT-1231] Pin u_report_backend.u_report_fifo.memory\[0\]\[46\]$_DFFE_PP_/D does not have access point

the same fault that stopped the partition's incremental routing (runs/2026-12-23-stream-eco.rst).
No database was written.

Third run
---------

The third run kept every edit above and the slew repair, and left shift-mode hold repair
out (``FLOW_TOP_ECO_SKIP_HOLD = 1``), so that only 362 nets needed routing. Its detailed
routing stopped in the third pass at the same pin::

    [ERROR DRT-1231] Pin u_report_backend.u_report_fifo.memory\[0\]\[46\]$_DFFE_PP_/D does not have access point

So the fault comes from the incremental routing itself, not from the number of new cells.
The partition's ECO is routed in full by the flow's own steps for the same fault; the top's
ECO needs that too, which costs about an hour of routing and was not run.

Sign-off of the second layout with the ECO partition
----------------------------------------------------

With no routed ECO result, the second top layout (variant ``base``) was merged again with
the ECO partition's GDS (``make flow-top-steps FLOW_STEPS=do-gds
FLOW_STREAM_VIEWS_DIR=.../fte_stream/base-eco``) and timed with its views:
``signoff run signoff/fte_top.toml -D variant=base -D stream_variant=base-eco --only
...`` into build/signoff/fte_top.stream-eco, leaving out drc (51 minutes at the top), bench,
coverage and mutants (RTL unchanged, run by CI). ::

    setup/func/SS: -0.12035 ns (at least 0), scan_lockup_6_0/Q to u_stream1/scan_in[1]; 9 of 13516 endpoints miss
    hold/func/FF: -0.004864 ns (at least 0), u_band_pipe.outbound[0].smp_data_south[13]$_DFF_P_/QN to u_band_pipe.outbound[1].smp_valid_column$_DFF_P_/SI; 1 of 13427 endpoints miss
    hold/shift/SS: -0.10397 ns (at least 0), u_sample_fifo.u_sample_fifo.write_gray[0]$_SDFFE_PN0P_/QN to u_sample_fifo.u_sample_fifo.pointer_sync[0].u_write_pointer_sync.first_stage$_DFF_P_/D; 169 of 13486 endpoints miss
    slew/func/TT: 77.22 ps (at most 60), u_band_pipe.outbound[0].cfg_data_column[11]$_DFF_P_/CLK; 1 of 6399 pins over

The figures move by a few picoseconds from the run with port tree run A's views: the
partition's ports now see a clock about 20 ps earlier at SS.

That run (``SIGNOFF FAIL``, 21 checks passed) also read IR drop of 1.78% on VDD, 1.71% on
VSS and 0.18% on VDD_PLL against 2%, LVS pass and 370.0 mW. Its ``levels`` item is open on
the partition's FAIL, and ``goals`` reports an error because bench, which measures the
throughput goal, was left out of the run. DRC was not run on the merged GDS; the full run
of the second layout passed it with run A's partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout, run A partition
     - Second layout, ECO partition
   * - Setup, func, SS / TT / FF
     - -121.3 / +22.8 / +101.9 ps
     - -120.4 / +26.8 / +107.3 ps
   * - Hold, func, SS / TT / FF
     - -3.1 / -2.6 / -4.5 ps (1 endpoint)
     - -4.0 / -2.9 / -4.9 ps (1 endpoint)
   * - Hold, shift, SS / TT / FF
     - -99.1 / -76.2 / -65.9 ps
     - -104.0 / -79.1 / -67.8 ps
   * - Clock pin slew, TT
     - 77.2 ps
     - 77.2 ps
   * - IR drop VDD / VSS / VDD_PLL
     - 1.78% / 1.71% / 0.18%
     - 1.78% / 1.71% / 0.18%
