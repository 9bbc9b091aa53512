Integration notes
=================

These notes are for the team that places ``fte_top`` in the chip. ``fte_top`` is one
hard block with eight copies of the hardened partition ``fte_stream`` and the PLL
``fte_pll`` inside it. Its ports are listed in the interface chapter. Its floorplan and
clocking are described in the specification chapter.

The views below are produced by the flow of this repository. Which checks the design
has passed, and which are still open, is stated in the README. These notes do not
claim sign-off.

Hand-off views
--------------

The flow writes every view under ``build/flow/results/asap7/LEVEL/base``, where
``LEVEL`` is ``fte_stream`` or ``fte_top``. The constraints and the PLL views are kept
in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - View
     - File
     - Make target
   * - Netlist
     - ``1_synth.v`` after synthesis
     - ``flow-stream-synth``, ``flow-top-synth``
   * - Placed database
     - ``3_place.odb``
     - ``flow-stream-place``, ``flow-top-place``
   * - Partition LEF
     - ``fte_stream.lef``
     - ``flow-stream-abstract``
   * - Partition Liberty
     - ``fte_stream_ss.lib``, ``fte_stream_tt.lib``, ``fte_stream_ff.lib``
     - ``flow-stream-abstract``, one session per corner
   * - GDS, routed database
     - ``6_final.gds``, ``6_final.odb``
     - routing stages not built yet
   * - Final netlist, SPEF
     - from the routed database
     - not built yet
   * - SDC
     - ``constraints/fte_top_func.sdc``, ``constraints/fte_top_shift.sdc``, and
       ``constraints/fte_stream_*.sdc`` for the partition
     - in the repository
   * - PLL views
     - ``views/pll/fte_pll.lef``, ``fte_pll_ss.lib``, ``fte_pll_tt.lib``,
       ``fte_pll_ff.lib``, ``fte_pll.v``
     - in the repository

The partition's LEF and Liberty are written from its placed database until a routed
one exists. Scan flops replace the plain flops after the floorplan, so they appear in
the placed and routed databases but not in the synthesized netlist.

Corners are SS (0.63 V, 100 C) for setup, and SS and FF (0.77 V, 25 C) for hold, with
TT (0.70 V, 25 C) for power and IR drop.

Partition budgets
-----------------

Every partition port is registered inside the partition, and the top drives and
receives it from a register in the band under the partition's column. One budget set
holds for all eight placements, mirrored ones included. The budgets are in
``constraints/fte_stream_func.sdc`` and are derived in the specification chapter.

Clocks and the PLL connection
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Clock
     - Period
     - Connection
   * - ``ref_clk``
     - 6.5104 ns
     - West edge pin, to ``u_pll`` only
   * - ``fabric_clk``
     - 2.0 ns
     - East edge pin, asynchronous to the core clock
   * - ``scan_clk``
     - 5.0 ns
     - West edge pin, replaces both functional clocks in test mode
   * - ``core_clk``
     - 0.8889 ns
     - Made by ``u_pll`` from ``ref_clk``, and not at any pin of ``fte_top``

The PLL multiplies the reference by an unsigned 8.16 divider word, and 480,000 gives
1.125 GHz. Its control pins (``div_word``, ``pll_enable``, ``pll_reset``) are driven by
registers in the fabric domain and are quasi-static. The divider is written only while
``pll_reset`` is 1, and in test mode ``pll_clamp`` holds ``pll_reset`` at 1 and the
other pins at 0. ``lock`` is asynchronous and is synchronized on both clocks. The PLL
output drives only ``u_core_clk_mux``, within its 15 fF limit.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Net
     - Connection
   * - ``VDD``, ``VSS``
     - Core grid on M8 and M9, fed from the bump array. It reaches the partitions'
       M5 supply pins through M6 and M7.
   * - ``VDD_PLL``
     - Own bumps and M8 and M9 straps over the PLL, apart from the core grid. The PLL's
       supply pins are M8 stripes across its body.
   * - ``VSS`` at the PLL
     - Shared with the core, with dedicated ``VSS`` bumps beside the ``VDD_PLL`` bumps

The static drop limits are 1% inside a partition and 2% in the top for each core
rail, and 2% for the PLL, counting the ``VDD_PLL`` drop and the ``VSS`` rise at its pins
together. The PLL draws 5 mA at 0.7 V.

Power-on order
--------------

Send the PLL packets before any core packet, as the specification chapter describes:
both resets low together, ``PLL_CTRL`` with the divider 480,000, ``pll_reset`` 1 and
the load bit, ``PLL_CTRL`` with ``pll_reset`` 0, ``STATUS`` until lock and the core out
of reset, then the core packets. A core packet sent earlier waits in the input stage
and blocks the command stream until a fabric reset clears it.

Test mode and scan
------------------

``test_mode`` at 1 selects ``scan_clk`` for both clock domains, passes the reset pins
through the reset synchronizers, and clamps the PLL control pins. ``scan_en`` at 1
shifts. The top has 16 chains, with ``scan_in[15:0]`` and ``scan_out[15:0]`` on the
west edge. Chain c passes through two chains of partition c/2 and a share of the top's
registers. The chains are stitched by location in the layout, and ``scan_out`` stays 0
until they are. Every flop is a scan flop (``SDFHx1``), except the flops of the reset
synchronizers, which keep their asynchronous reset. Clock gates (``ICGx1``) pass every
clock edge while ``scan_en`` is 1. Both modes are constrained: ``func`` with
``test_mode`` and ``scan_en`` at 0, and ``shift`` with both at 1.

Estimated figures
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Basis
   * - SRAM timing
     - The ``fakeram`` macros have a typical view only, used at every corner with a
       derate of 10%.
   * - SRAM power
     - 2.0 mW per ``fakeram_256x128`` and 1.2 mW per ``fakeram_256x64``, estimates from
       abstract models, added to their Liberty power
   * - PLL
     - The LEF, Liberty and simulation model are written from the PLL's stated
       figures (size, pins, 15 fF output load, 5 mA at 0.7 V, lock after about 1 us
       in the model), not from the analog design.
