Top power grid from the bump map
================================

Runs: ``make flow-top-floorplan`` in a development variant (``FLOW_VARIANT=topdev``) on the
partition's globally placed abstract, three times, with the database read back by a short
OpenROAD query of the M8 and M9 shapes near the PLL. The die, the partitions and the PLL
are placed as in variant ``base`` (609.876 x 449.28 um, PLL at 12.16, 208.656 um).

Cause
-----

The grid that the floorplan had before put the PLL's straps in a macro grid with a 10 um
halo. pdngen trimmed the core M8 and M9 straps around the halo and kept the PLL grid's
straps inside the PLL body, so the five PLL VSS straps touched no core VSS shape::

    VSS M9 17360 216356 18960 237956
    VSS M9 25960 251656 27560 447129
    VSS M8 68688 220360 598432 221960

The shared ground was therefore two nets in metal, joined only through the bumps. The M9
straps were also at a 21.6 um pitch with no relation to a bump position.

A first try of the new grid put every strap 1.2 um west of its slot, because pdngen counts
a stripe's ``-offset`` to the centre of the first strap, not its edge, and it takes the
order of ``-nets``, not ``-starts_with``, for the first net.

Fix
---

``flow/fte_top/bumps.tcl`` states the bump map (40 um checkerboard, 16 um pads, a
``VDD_PLL`` and ``VSS`` pair over the PLL). ``flow/fte_top/pdn.tcl`` puts M8 and M9 at 1.6 um
width and 8 um pitch per net, with the M9 slots tied to the bump columns, and gives the
PLL a macro grid without halo in the same slots. ``flow/fte_top/pll_supply.tcl`` then runs
each PLL VSS strap across the body and 0.5 um into the core VSS straps of its slot, and
stretches each ``VDD_PLL`` strap over the body, 1 um from the core VDD strap ends::

    VSS: 5 straps over the PLL joined to the core grid on M9
    VDD_PLL: 5 M9 straps over the PLL body, made block pins

.. list-table::
   :header-rows: 1

   * - Grid
     - M9 pitch per net (um)
     - PLL VSS joined in metal
     - Straps under each pad
   * - before
     - 21.6
     - no
     - not aligned
   * - after
     - 8.0
     - yes, on M9
     - two of the pad's net

``make top-power-sources`` read 162 VDD, 168 VSS and 2 ``VDD_PLL`` feed points under the
pads of 81 VDD, 84 VSS and one ``VDD_PLL`` bump.

Not checked here
----------------

No drop figure comes from these runs. The DRC of the new M8 and M9 via arrays is left to the
routed sign-off run.
