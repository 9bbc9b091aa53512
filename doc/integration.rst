Integration notes
=================

``fte_top`` is one hard block with eight copies of the hardened partition ``fte_stream``
and the PLL ``fte_pll`` inside it. These notes tell you how to take it into the chip. Its
ports and their behaviour are given in the interface chapter, and its floorplan, clock
trees, power grids and scan chains as built are described in the specification chapter.

Both levels give SIGNOFF PASS in the own sign-off steps of a clean-checkout ``make
signoff`` run of commit 89009fc (run record "Clean-checkout make signoff of 89009fc:
SIGNOFF PASS at both levels in the run's own steps"), and every project check of that run
passes. Its databases are equal to those of the run of 2ff0278 (run record "Clean-checkout
make signoff of 2ff0278, and sign-off of its databases"), on which ``signoff run
--release`` gave SIGNOFF PASS at both levels; release 1.0 is made from them, and so are
the hand-off views.

Every figure below names the run record that measured it. Figures that no check has
measured on the ECO result come from the top's second layout (variant ``base``).

Outline and pins
----------------

The block is 609.876 x 449.28 um with its origin at the lower left corner. Signals use M1
to M7, and the supply grid uses M1 to M9, with M8 and M9 across the whole outline. Every
signal pin lies within the band between the two rows of partitions (y = 194.40 to
254.88 um), on the west or east edge. The PLL sits at the band's west end (x = 12.16 to
52.16 um, y = 208.656 to 240.656 um) inside a 10 um ring that is free of cells.

.. list-table::
   :header-rows: 1
   :widths: 12 44 26 18

   * - Edge
     - Pins
     - Span (y, um)
     - Layers
   * - West
     - ``ref_clk``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]`` (36 pins)
     - 194.45 to 198.64 and 250.67 to 254.86
     - M4, M6
   * - East
     - ``fabric_clk``, ``fabric_rst_n``, ``core_rst_n``, ``smp_valid``,
       ``smp_data[127:0]``, ``cmd_valid``, ``cmd_data[63:0]``, ``cmd_ready``,
       ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_ready`` (264 pins)
     - 194.41 to 246.06
     - M4, M6
   * - North, south
     - none
     -
     -
   * - Supply
     - ``VDD`` and ``VSS`` on the M9 straps of the grid, ``VDD_PLL`` on five M9 straps
       over the PLL
     - whole outline, ``VDD_PLL`` over the PLL body only
     - M9

The west pins sit in the two gaps that the PLL's 10 um ring leaves in the band, so no net
but the PLL's own crosses the ring. In the layout the north gap holds
``ref_clk``, ``scan_clk``, ``scan_en``, ``scan_in[8:0]`` and ``scan_in[15:10]``, and
the south gap holds ``scan_in[9]``, ``test_mode`` and ``scan_out[15:0]``. The pin placer
sets the order within an edge, and it can change when the block is built again, so take
the positions from the block's LEF (``fte_top.lef``) of the same build.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Net
     - Voltage
     - Use
   * - ``VDD``
     - 0.7 V
     - Core supply of the partitions and the top's logic, 81 bumps
   * - ``VDD_PLL``
     - 0.7 V
     - PLL supply, one bump of its own, kept apart from ``VDD`` in the block
   * - ``VSS``
     - 0 V
     - Ground of the core and the PLL, 84 bumps, joined in metal on M9 over the PLL

The block is fed from micro-bumps above it, 16 um square pads at 40 um pitch in 15
columns and 11 rows. VDD and VSS alternate in a checkerboard, so every bump has bumps of
the other rail on its four sides. The first bump (VSS) is centred at (32.16, 24.656) um
and the last at (592.16, 424.656) um. The site over the PLL centre, (32.16, 224.656) um,
holds two bumps 24 um apart instead: ``VDD_PLL`` at (32.16, 236.656) um over the PLL's
north half and a ``VSS`` bump at (32.16, 212.656) um over its south half. The map is
``flow/fte_top/bumps.tcl``. The bumps are not drawn in the GDS, whose top layer is M9.
Each pad lands on two M9 straps of its own net (VDD straps 6 um west and 2 um east of the
pad centre, VSS straps 2 um west and 6 um east), so the package's bump pads must sit at
these centres.

The package must bring ``VDD_PLL`` to its own bump from a supply apart from ``VDD``.
Nothing in the block joins the two. On the workload run the block draws 369.9 mW at TT,
3.5 mW of it (5 mA) on ``VDD_PLL``. The core rails then carry about 523 mA, 6.5 mA for
each VDD bump on average (run record "Top sign-off of the second layout"). These are
estimates, because the SRAM power comes from abstract figures and the PLL current from
its stated figures.

IR drop
-------

Each core rail may drop 3% from the bumps to any cell. The drop is shared out between the
levels, since the two add. Inside a partition, from its M5 supply pins to its cells,
``signoff/fte_stream.limits.toml`` allows 1%. In the top, from the bumps to the
partitions' pins and the top's own cells, ``signoff/fte_top.limits.toml`` allows 2%. The
PLL has its own limit of 2% across its pins, counting the ``VDD_PLL`` drop and the ``VSS``
rise at the PLL together. The block's analysis takes each bump as an ideal source, so the
drop in the package comes on top of these figures and must be budgeted by the chip.

The top's analysis feeds every net at its bumps, with points every 3.2 um along both M9
straps under each pad (810 VDD, 838 VSS and 8 ``VDD_PLL`` points). ``make
top-power-sources`` writes them from the routed grid, and they stand as the ``sources``
of the top's sign-off configuration. The partition's analysis takes its 27 M5 straps of
each net as ideal sources.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Level
     - VDD
     - VSS
     - ``VDD_PLL``
     - Run record
   * - ``fte_stream`` (limit 1%)
     - 0.73%
     - 0.75%
     -
     - Clean-checkout make signoff of 2ff0278, and sign-off of its databases
   * - ``fte_top`` (limit 2%)
     - 1.79%
     - 1.72%
     - 0.18%
     - same, top ``--release`` run
   * - PLL pins (limit 2%)
     -
     -
     - 0.36% with the ``VSS`` rise
     - same, ``make signoff-pll``

Both levels are within their shares. The top's figures count each partition at the 44.1 mW
of its own sign-off run. All figures are static drops and rest on the estimated SRAM and
PLL currents.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Period
     - Source
     - Notes
   * - ``ref_clk``
     - 6.5104 ns
     - West pin
     - 153.6 MHz, to ``u_pll`` only, through one ``BUFx4`` just outside the PLL ring at
       its pin face. Without that buffer, behind the ``BUFx2`` driver that the
       constraints assume, the slew at the PLL's input came out at 108.7 ps at SS against
       the 100 ps of the PLL's view (run record "make signoff of the reset fault RTL").
       Drive the pin at least as strongly as a ``BUFx2``. The figures rest on the PLL's
       abstract and are estimates.
   * - ``fabric_clk``
     - 2.0 ns
     - East pin
     - 500 MHz, asynchronous to the core clock. It reaches the block's registers
       0.41 ns (SS), 0.30 ns (TT) and 0.23 ns (FF) after the pin, as a mean.
   * - ``scan_clk``
     - 5.0 ns
     - West pin
     - 200 MHz. Replaces both functional clocks while ``test_mode`` is 1.
   * - ``core_clk``
     - 0.8889 ns
     - ``u_pll``
     - 1.125 GHz from ``ref_clk`` with the divider word 480,000. It appears at no pin.

The PLL multiplies the reference by an unsigned 8.16 divider word. Its control pins
(``div_word``, ``pll_enable``, ``pll_reset``) are driven by registers in the fabric domain
and are quasi-static. The divider is written only while ``PLL_CTRL`` holds the PLL in
reset (the interface chapter gives the rule), and in test mode ``pll_clamp`` holds
``pll_reset`` at 1 and the other pins at 0. ``lock`` is asynchronous and is
synchronized on both clocks. The PLL output drives only ``u_core_clk_mux``, within its
15 fF limit. The mean fabric clock arrival above comes from sign-off's timing of the
second layout (run record "Top sign-off of the second layout").

Power-on and reset order
------------------------

Each clock domain has its own reset pin, asserted asynchronously and released through a
synchronizer inside the block. Bring the block up in this order, which the specification
chapter gives in full with the packet values:

1. Hold ``fabric_rst_n`` and ``core_rst_n`` low together for at least four fabric
   cycles with ``fabric_clk`` and ``ref_clk`` running, then release both. This resets
   the fabric logic and the PLL control registers, which hold the PLL in reset.
2. Send ``PLL_CTRL`` with the divider 480,000, ``pll_reset`` 1, ``pll_enable`` 1 and the
   load bit, then ``PLL_CTRL`` with ``pll_reset`` 0.
3. Send ``STATUS`` until the status word shows lock and the core out of reset. The core
   leaves reset 18 core cycles after lock.
4. Send the core packets.

A core packet sent before step 3 waits in the input stage and blocks the command stream
until a fabric reset clears it. A fabric reset alone leaves the PLL and the core running,
and a core reset alone leaves the PLL running. The block takes power-on only from both pins
low together for several fabric cycles, so a sequencer may end one reset as it starts the
other. ``cmd_ready`` is low while the fabric logic is in reset. The interface chapter
states what each reset does at the ports.

Port budgets
------------

The constraints are ``constraints/fte_top_func.sdc`` and ``constraints/fte_top_shift.sdc``.
Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output carries 10 fF. The
delays count from the mean clock arrival at the block's registers of that clock, not from
the clock pin, so add the insertion delay given under `Clocks`_ when you time the block's
ports from the chip's clock.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 20 20

   * - Ports
     - Mode
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``smp_valid``, ``smp_data``
     - func
     - ``fabric_clk``
     - 0.8 / 0 ns
     -
   * - ``cmd_valid``, ``cmd_data``, ``rpt_ready``
     - func
     - ``fabric_clk``
     - 1.1 / 0 ns
     -
   * - ``cmd_ready``, ``rpt_valid``, ``rpt_data``
     - func
     - ``fabric_clk``
     -
     - 1.0 / 0 ns
   * - ``fabric_rst_n``, ``core_rst_n``
     - func
     - ``fabric_clk``
     - 0 ns, within 0.889 ns of the synchronizers, no hold or removal check
     -
   * - ``scan_in``, ``scan_out``
     - func
     - ``core_clk``
     - static, within 0.889 ns, no hold check
     - 0.1 / 0 ns, within 0.889 ns
   * - ``scan_in``, ``scan_out``, the reset pins and every fabric data port
     - shift
     - ``scan_clk``
     - 1.0 / 0 ns
     - 1.0 / 0 ns

In shift mode the tester holds ``fabric_clk`` and ``ref_clk`` low, and the reset pins pass
straight through the synchronizers, so they are timed like the other inputs. In the
second layout the fabric port registers lie within 11.6 ps of their mean at SS, against
100 ps allowed (run record "Top sign-off of the second layout").

Inside the block, every partition port is budgeted against the band registers under its
column (``constraints/fte_stream_func.sdc`` and ``constraints/fte_stream_shift.sdc``),
counted from the mean clock arrival at the partition's registers. The specification
chapter derives them under Partition port budget.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Partition ports
     - Mode
     - Input delay, max / min
     - Output delay, max / min
   * - ``rst_n``, ``smp_*``, ``ctl_*``, ``cfg_*``, ``acc_rd_*``
     - func, shift
     - 400 / 0 ps
     -
   * - ``res_*``, ``sts_busy``
     - func, shift
     -
     - 400 / -20 ps
   * - ``scan_in``, ``scan_out``
     - func
     - 400 / 0 ps
     - 400 / -20 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 1,000 / 0 ps
     - 1,000 / 0 ps

``make handoff`` derives from the top's layout the budgets that hold in all eight
placements, and the hand-off chapter explains how. This is a known weakness. On the
hand-off of the second layout (variant ``base``) the derived minimum delays of the
result and scan outputs fall short of these committed budgets in some placements, so the
partition's own sign-off does not cover those paths. The top's sign-off times them with
the partition's Liberty views, and the flat timing check times them across both levels
in the functional mode only.

Test mode and scan
------------------

``test_mode`` at 1 selects ``scan_clk`` for both clock domains, passes the reset pins
through the reset synchronizers, and clamps the PLL control pins. ``scan_en`` at 1
shifts. Every flop is a scan flop (``SDFHx1``), except the flops of the reset
synchronizers, which keep their asynchronous reset. Clock gates (``ICGx1``) pass every
clock edge while ``scan_en`` is 1.

The block has 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, stitched by location.
Each takes 395 or 396 of the top's flops and two chains of one partition, with lock-up
latches where a chain changes clock tree or crosses a partition edge. A latch on the core
tree that feeds a partition's ``scan_in`` stands beside that pin and is clocked from the
partition's own ``clk`` net, and the others stand beside the element before them on its
clock (specification chapter, Scan chains and lock-up latches). Every flop drives the
chain from its inverting output, so a chain with an odd bit count inverts the data from
``scan_in`` to ``scan_out``. The stitch's chain report and ``make scan-sim-top`` on the
final netlist give these chains for the second layout (run record "Top sign-off of the
second layout"). The ECO changes no chain's order or length, and ``make scan-sim-top`` has
not run on its result.

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 14 20

   * - Chains
     - Partition chains, in each chain
     - Bits
     - Inverts
     - Lock-up latches
   * - 0, 2
     - ``u_stream0`` 3 and 2, ``u_stream0`` 1 and 0
     - 5,767, 5,766
     - yes, no
     - 3, 3
   * - 1, 3
     - ``u_stream4`` 3 and 2, ``u_stream4`` 1 and 0
     - 5,766, 5,766
     - no, no
     - 3, 3
   * - 4, 6
     - ``u_stream1`` 3 and 2, ``u_stream1`` 1 and 0
     - 5,766, 5,766
     - no, no
     - 3, 3
   * - 5, 7
     - ``u_stream5`` 3 and 2, ``u_stream5`` 1 and 0
     - 5,767, 5,766
     - yes, no
     - 3, 3
   * - 8, 10
     - ``u_stream2`` 3 and 2, ``u_stream2`` 1 and 0
     - 5,766, 5,767
     - no, yes
     - 3, 4
   * - 9, 11
     - ``u_stream6`` 3 and 2, ``u_stream6`` 1 and 0
     - 5,766, 5,766
     - no, no
     - 3, 4
   * - 12, 14
     - ``u_stream3`` 3 and 2, ``u_stream3`` 1 and 0
     - 5,766, 5,766
     - no, no
     - 4, 4
   * - 13, 15
     - ``u_stream7`` 3 and 2, ``u_stream7`` 1 and 0
     - 5,766, 5,766
     - no, no
     - 4, 4

The assignment follows the layout and is written at each build to
``build/flow/reports/asap7/fte_top/VARIANT/scan_chains.rpt``. The lock-up latches are
transparent while the clock is low and add no bit. A full load of 5,767 bits takes
28.8 us at 200 MHz. Only two modes are constrained: ``func`` with ``test_mode`` and
``scan_en`` at 0, and ``shift`` with both at 1.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff`` from one flow
variant (``base-eco`` unless you name another) and lists each file, with its checksum,
source database and commit, in ``build/handoff/MANIFEST``. The hand-off chapter lists
every view: the assembled and the partition's GDS, the LEF abstracts, Liberty at SS, TT
and FF, the final netlists, sign-off's SPEF of each corner, the SDC of each mode, the PLL's
views, the partition budgets of each mode that hold in all eight placements, and the flat
timing reports at SS and FF. A missing or empty view fails the target.

Each Liberty view is written from the routed database in a session with one corner
loaded and from constraints without driving cells, so that every view carries its own
corner's clock-to-output and no arc counts the delay of a port's driver. The
SRAMs of the partitions are the platform's ``fakeram_256x64`` and ``fakeram_256x128``. The
GDS has no layout for them or for the PLL, which the chip's assembly must supply.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Corner
     - Conditions
     - Use
   * - SS
     - 0.63 V, 100 C
     - Setup and hold
   * - TT
     - 0.70 V, 25 C
     - Power, IR drop and clock pin slew
   * - FF
     - 0.77 V, 0 C
     - Hold

Estimated figures
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Basis
   * - SRAM timing
     - The ``fakeram`` macros have a typical view only, used at every corner with a
       derate of 10%. Every path through an SRAM is an estimate.
   * - SRAM power
     - 2.0 mW per ``fakeram_256x128`` and 1.2 mW per ``fakeram_256x64``, estimates from
       abstract models, added to their Liberty power. Power and IR drop rest on them.
   * - PLL
     - The LEF, Liberty and simulation model are written from the PLL's stated figures
       (size, pins, 15 fF output load, 5 mA at 0.7 V, lock after about 1 us in the
       model), not from the analog design. The PLL supply drop and every path at its pins
       rest on them.

Open items and what was not checked
-----------------------------------

- Two margins passed by little in the run record "Clean-checkout make signoff of 2ff0278, and sign-off of its databases": partition hold +1.4 ps
  at FF (the incremental route after the second ECO round took 10.6 ps of its 12 ps
  margin) and top shift-mode hold +0.4 ps at FF (+2.9 ps in the run of 666510d). Flat
  timing has no more hold margin than the partition alone (+1.4 ps at FF).
- The partition budgets that the top's layout gives fall short of the partition's
  committed minimum delays on the result and scan outputs in some placements (see `Port
  budgets`_).
- ``make check-floorplan`` reads only the placed database, where ``pll_clamp`` stood
  east of its fence in the second layout; the ECO moves it back into the fence, and no check
  judges its place on the routed result. The PLL keep-out, figure, scan simulation and
  hand-off steps ran on the ECO results of the run record "Clean-checkout make signoff of 2ff0278, and sign-off of its databases".
- Flat timing across both levels (``make signoff-flat-timing``) passes on the ECO results,
  with 0.0 ps of setup at SS at the lock-up latch ends and +1.4 ps of hold at FF (same run
  record). It times the functional mode only.
- The IR drop of the two levels was analysed apart, so the sum at one cell was not
  measured. Adding the worst figures of both levels gives 2.59% on ``VDD`` and 2.60% on
  ``VSS``, within the 3% of the rail. Only static drop was analysed, without the package.
- No capture mode is constrained, so capture with ``test_mode`` at 1 and ``scan_en`` at 0
  is not timed, and no test patterns or fault coverage exist.
- The top's layout is built against the partition's views before its ECO, with the same
  outline and pins, and its ECO and sign-off read the views of the partition's ECO result.
- The ASAP7 kit has no antenna rules, so antennas were not checked, and neither was
  electromigration.
- In four-state simulation of release 1.0's final netlists (run record "Four-state check
  on the final netlists") no control output is unknown after reset, but the frequency field
  of the test's frequency report words is unknown, from gate pessimism on the frequency
  estimator's unreset data registers; a chip-level gate simulation of release 1.0 with
  unknown power-up state shows the same unknown bits unless it starts the flip-flops from
  known values. From commit 666510d every data register of the estimator and the timing
  interpolator is reset, and the final netlists of its clean-checkout run pass every
  four-state check from an unknown start (run record "Clean-checkout make signoff of
  666510d"); that run's top is not signed off (one pin over the slew limit).
