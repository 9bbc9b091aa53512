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

Clock trees
~~~~~~~~~~~

The core clock tree is built by ``flow/fte_top/clock_tree.tcl`` before the tree builder
runs. The mux output drives a trunk of ``BUFx16f`` buffers along the band centre line,
one beside the mux and the others at most 70 um apart, to the root at the band centre.
The root drives two ``BUFx12f`` halves of an H-tree, at the midpoints between columns 0
and 1 and between columns 2 and 3, and each half drives the ``BUFx12f`` taps of its two
columns. A tap sits on the band centre line under the columns' ``clk`` pins and drives
the ``clk`` pins of the north and south partition directly, so every partition sees the
same insertion delay. The trunk, the halves, the taps and the scan clock trunk are routed
at double spacing and default width. Double width breaks the rectangle-only rule of M3 and
M5 where these wires meet a via or a partition pin.

Each tap also drives a ``BUFx10`` branch buffer for the band registers of its column,
and the root drives one for the centre registers. The band registers of a column are
those that drive one of its partitions' inputs or take one of its outputs through
buffers alone. Registers that serve partitions in more than one column go to the centre
branch. The tree builder adds the leaf trees under the five branch buffers and the
fabric clock tree, and nothing above them.

Once the leaf trees exist, ``flow/fte_top/clock_balance.tcl`` reads the partition's
clock-pin-to-register latency (``max_clock_tree_path`` of pin ``clk``) from its SS
Liberty view and delays every branch by a chain of ``BUFx2`` cells until the mean clock
arrival of its registers is within half a buffer of the partitions' registers: the tap's
arrival at the ``clk`` pins plus that latency. Registers on both sides of the partition
boundary are then clocked together, and the band registers need no hold buffers towards
the partitions. The chain is matched at SS. At FF the partition's latency shrinks less
than the chain's delay, so the band registers run ahead of the partitions' registers there,
and hold repair covers the difference.

``scan_clk`` enters at the west edge and reaches both clock muxes. A chain of ``BUFx12f``
buffers along the band carries it to the fabric clock mux near the east end. In shift mode
it passes through both trees above.

``make flow-top-cts`` builds the trees and repairs setup and hold at SS and FF, and
``make flow-top-clock-report`` writes, for each corner, the insertion delay and skew of
the core registers and of the partitions' ``clk`` pins, the offset of each column's band
registers from the partitions' registers, the skew of the fabric registers on port paths,
and the count of hold buffers, to ``build/flow/reports/asap7/fte_top/base/clock_cts.txt``
(``clock_final.txt`` after routing).

Power
-----

``fte_top`` is fed from micro-bumps above it. VDD and VSS bumps form a checkerboard of
15 columns and 11 rows at 40 um pitch with 16 um square pads, so every bump has bumps of
the other rail on its four sides. The first bump (VSS) is centred at (32.16, 24.656) um
in die coordinates. The site over the PLL centre, (32.16, 224.656) um, holds two bumps
24 um apart instead: ``VDD_PLL`` at (32.16, 236.656) um over the PLL's north half and a
``VSS`` bump at (32.16, 212.656) um over its south half. That gives 81 VDD, 84 VSS and
one ``VDD_PLL`` bump. The map is ``flow/fte_top/bumps.tcl``. It is drawn for the
609.876 x 449.28 um die with the PLL in its place, and the grid script stops if the
floorplan differs.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Cell rails in the band
   * - M5
     - vertical
     - 0.12
     - 5.4
     - Band only, joins the rails to M6
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - Crosses the partitions and joins their M5 supply pins
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Whole die
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - Whole die, cut around the PLL
   * - M9
     - vertical
     - 1.6
     - 8.0
     - Aligned to the bumps, block pins of VDD and VSS

The pitch is that of one net. VDD and VSS alternate 4 um apart, so the M9 straps sit
under every pad in fixed slots: VDD 6 um west and 2 um east of the pad centre, VSS 2 um
west and 6 um east. Each pad therefore lands on two straps of its own net. The M6 to M7
vias are spaced at 0.34 x 0.08 um and the M8 to M9 vias at 0.114 um, because pdngen's
default arrays break the via spacing rules of those layers.

Over the PLL, the VDD slots carry ``VDD_PLL`` straps across the PLL body and the core VDD
straps stop 1 um short of it. The VSS straps run on across the PLL, so the PLL's ground
is the core VSS, joined in metal on M9, and its dedicated bump sits right above its VSS
pins. The ``VDD_PLL`` straps are the net's block pins.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Net
     - Connection
   * - ``VDD``, ``VSS``
     - Core grid on M1 to M9 as above, fed from the bump array
   * - ``VDD_PLL``
     - Own bump and five M9 straps over the PLL body, joined to the PLL's M8 pins
   * - ``VSS`` at the PLL
     - Core VSS straps across the PLL body, with the dedicated VSS bump of the PLL site

The static drop limits are 1% inside a partition and 2% in the top for each core
rail, and 2% for the PLL, counting the ``VDD_PLL`` drop and the ``VSS`` rise at its pins
together. The PLL draws 5 mA at 0.7 V.

A drop analysis must feed each net at its bumps, not over all its M9 straps, which would
hide the lateral drop in the grid. ``make top-power-sources`` writes one feed point on
every strap of a bump's net under its pad (162 for VDD, 168 for VSS, 2 for ``VDD_PLL``)
as the ``sources`` entries of the sign-off power table, in
``build/flow/results/asap7/fte_top/base/power_sources.toml``.

The platform gives M8 and M9 no resistance, which stops OpenROAD's own drop analysis.
The final report of the flow sets them to 8.4e-3 and 8.9e-3 ohm/um, the extraction
rules' figures. That analysis feeds every strap and is no substitute for the bump feed.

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
