Top placement: the reduce-tree mask path
========================================

Runs: ``make flow-top-place`` (FLOW_VARIANT=base) before and after commit 53cfc8b,
slow corner, ideal clocks with estimated placement parasitics, the partition from its
placed abstract.

The first placed top missed setup by 137.5 ps. The worst paths started at the
per-partition mask register at the band centre, went through the mask gates to the four
column sums, and ended at the single saturation flag that all columns fed. The mask is
a register at the band centre, while its loads sit under every column, about 250 um
away on each side, so the path carried the full band's wire before any logic.

The fix moved the mask one cycle earlier into a register under each column and split
the valid and saturation flags by column, ORed after the column registers. The bench's
twelve runs pass after the change. The logs of the failing run were not kept, so the
figures below are those recorded with the commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS at SS
     - -137.5 ps
     - +10.6 ps
   * - Worst path
     - mask register to saturation flag
     - band pipeline to column sums
