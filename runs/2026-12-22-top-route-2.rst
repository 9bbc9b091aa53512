Second top layout: PLL ring, denser grid, shift-mode balance
============================================================

Runs: ``make flow-top-final`` of variant base on commit ecb4039 and after, against the
partition views of commit 5a04d47 (``FLOW_STREAM_RESULTS`` set to a copy of them; the
partition's LEF is the same in every run since), then ``make flow-top-steps`` for the
second detailed route and the GDS merge with the partition of run A
(runs/2026-12-22-stream-port-tree.rst).

Floorplan and placement
-----------------------

The west pins sit in the band's gaps north and south of the PLL ring, the ring is
blocked for routing except the east side's horizontal layers, and the core VDD is cut
out of it::

    Pins: 36 west between 194.40 and 198.66 um and between 250.66 and 254.88 um, 264 east
    PLL ring blocked on M1 M2 M3 M4 M5 M6 M7, its east side open on M2 M4 M6
    VDD: 18 straps trimmed and 18 vias removed in the PLL ring

``make check-pll`` on the floorplan database passed ring-supply and body-supply. A PLL
grid with a 10 um halo had first removed the VSS straps over the body, which
pll_supply.tcl stopped on, so the ring is cleared by script instead. Placed timing at WC
(functional SDC): -18.9 ps on two paths from a lock-up latch to a partition's
``scan_in``.

Clock tree
----------

A hold margin of 30 ps ran repair out of buffers on the shift paths into SI::

    [INFO RSZ-0032] Inserted 7635 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With 15 ps, repair added 2,090 hold buffers. The fabric tree took 11 delay buffers::

    clock_balance: shift mode, 1614 fabric registers at 836.2 ps against the core registers' 845.2 ps after 11 delay buffers

Global routing had no overflow (5.99% of the resources used).

Detailed routing
----------------

With M6 at a 2.7 um pitch a VDD strap lay along the north row's edge (y 254.616 to
254.904), and each partition pin in line with a core M5 strap could only be reached
past the strap's end and its via to M6. The router held at 55 to 60 markers for five
passes of three minutes each::

    violation type: Short
        srcs: net:stream_smp_addr\[29\] net:VDD
        bbox = (385.7990, 254.7250) - (385.8010, 254.7840) on Layer M5

(27 shorts, 29 spacing and 4 end-of-line markers, all on M5 at the north row's edge.)
It was stopped, and the partition's run B, routing at the same time, was stopped with
it. route_prepare.tcl now runs before detailed routing and drops the core grid's M5
wires and vias in the 1 um around each partition (556 wires, 798 vias). From the same
global route, detailed routing then ended with 0 violations, and the router stops after
20 passes.

The layout's sign-off is in runs/2026-12-22-top-signoff-second.rst.
