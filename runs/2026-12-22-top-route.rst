Top routing and the clock trunk rule
====================================

Runs: the global and detailed routing stages of ``make flow-top-route FLOW_VARIANT=base``
with 8 threads, on the clock tree database of the top clock tree run, with SS and FF
loaded together.

Global routing
--------------

Global routing on M2 to M7 had no overflow in any layer::

    Total         13471438        635461            4.72%             0 /  0 /  0

Its repair found 61 setup and 377 hold endpoints and added 449 hold buffers. The stage
report reads setup WNS -324.6 ps and TNS -4,892.6 ps. The worst paths are the scan paths
named in the clock tree record (``scan_in[13]`` to an SI pin within 888.9 ps, and a lock-up
latch to ``u_stream0/scan_in[1]``).

Detailed routing with double-width trunk wires
----------------------------------------------

The trunk, the H-tree, the taps and the scan clock trunk had a rule of double width and
spacing. Detailed routing came down from 12,772 markers in the first pass to 85 after 13
passes and then stopped falling::

    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0199]   Number of violations = 85.

87 of the markers of the fifth pass were ``Rect Only`` on the tap nets, where a double-width
M3 or M5 wire meets a via or the partition's ``clk`` pin::

    violation type: Rect Only
    	srcs: net:core_clk_tap1_5585
    	bbox = (234.9120, 254.7480) - (234.9360, 254.7960) on Layer M5

Most of the rest were spacing markers on the two scan clock trunk nets, which carried the
same rule.

Fix
---

The run was stopped. ``flow/fte_top/global_route.tcl`` now gives these nets double spacing
at the default width. Detailed routing was started again on the same global route, with
the nets moved to the spacing-only rule by a hook of that run alone, so the global route
of this database was still made with the wider rule.

.. list-table::
   :header-rows: 1

   * - Rule on the trunk nets
     - Markers after pass 0
     - Markers at the end
   * - double width and spacing
     - 12,772
     - 85 after 13 passes, stopped
   * - double spacing
     - 11,739
     - 878 after pass 2 (1,091 with double width), still routing when this record was written

Not done yet
------------

No routed database of the top exists at the time of writing, so the final report, the GDS
with the partitions merged, the hand-off views and the sign-off run have not been made.
