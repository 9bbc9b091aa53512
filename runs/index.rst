Run table
=========

Each row is one run that decided something. Times are at the slow corner (SS, 0.63 V,
100 C) against the 0.8889 ns core clock unless a column says otherwise. WNS and TNS
are in picoseconds. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 2026-12-22 stream place
     - fte_stream
     - detailed placement
     - +174.3
     - 0
     - \-
     - \-
     - \-
     - 15,108
     - :doc:`2026-12-22-stream-place`
   * - top mask fix
     - fte_top
     - detailed placement
     - -137.5 to +10.6
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`2026-12-22-top-mask`
   * - 2026-12-22 top grid
     - fte_top
     - floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`2026-12-22-top-grid`
   * - 2026-12-22 top clock trees
     - fte_top
     - clock tree
     - -218.2 (scan paths)
     - -3,533.9
     - +9.9, 1,529 hold buffers
     - \-
     - \-
     - \-
     - :doc:`2026-12-22-top-cts`
   * - 2026-12-22 stream clock tree
     - fte_stream
     - clock tree, chains stitched
     - +113.5
     - 0
     - +9.4 (FF)
     - \-
     - \-
     - 16,097
     - :doc:`2026-12-22-stream-cts`
   * - 2026-12-22 stream route, first
     - fte_stream
     - GDS, sign-off run
     - +85.5
     - 0
     - -4.4 (FF)
     - 0
     - 0
     - 16,149
     - :doc:`2026-12-22-stream-route`
   * - 2026-12-22 top route
     - fte_top
     - global route; detailed route stopped at 85 markers and restarted
     - -324.6 (scan paths, global route)
     - -4,892.6
     - 449 more hold buffers
     - 0
     - 85 (double-width trunk rule)
     - \-
     - :doc:`2026-12-22-top-route`
   * - 2026-12-22 stream route, margins
     - fte_stream
     - GDS, sign-off run
     - +57.9
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 16,333
     - :doc:`2026-12-22-stream-route`
   * - 2026-12-22 top final
     - fte_top
     - GDS, layout sign-off checks
     - -185.8 (scan ports)
     - -2,209.2
     - -17.7 (FF)
     - 0
     - 0 (router)
     - \-
     - :doc:`2026-12-22-top-final`
   * - 2026-12-22 top sign-off, first full
     - fte_top
     - full sign-off run on the routed top of 5a04d47
     - -185.8 (scan ports)
     - \-
     - -17.7 (FF), -276.3 (shift, SS)
     - 0
     - 0 (DRC deck, 549 windows)
     - \-
     - :doc:`2026-12-22-top-signoff-first`
   * - 2026-12-22 stream port tree A
     - fte_stream
     - GDS, sign-off run
     - +69.3
     - 0
     - -2.7 (FF)
     - 0
     - 0
     - \-
     - :doc:`2026-12-22-stream-port-tree`
   * - 2026-12-22 top second layout
     - fte_top
     - GDS, full sign-off run
     - -121.3 (lock-up latch to partition scan_in)
     - \-
     - -4.5 (FF), -99.1 (shift, SS)
     - 0
     - 0 (router and DRC deck)
     - \-
     - :doc:`2026-12-22-top-route-2`, :doc:`2026-12-22-top-signoff-second`
   * - 2026-12-23 stream ECO
     - fte_stream
     - ECO, full reroute, GDS, sign-off run
     - +46.0
     - 0
     - -18.4 (FF, 12 endpoints)
     - 0
     - 0
     - 28,465 (die)
     - :doc:`2026-12-23-stream-eco`
   * - 2026-12-23 top ECO
     - fte_top
     - ECO stopped in detailed routing (DRT-1231); second layout timed with the ECO partition
     - -120.4 (lock-up latch to partition scan_in)
     - \-
     - -4.9 (FF), -104.0 (shift, SS)
     - 0
     - not rerun
     - 274,005 (die)
     - :doc:`2026-12-23-top-eco`
   * - 2026-12-23 stream ECO round 2
     - fte_stream
     - routed (pin access recomputed), SIGNOFF PASS
     - +43.6
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 28,465 (die)
     - :doc:`2026-12-23-eco-rounds`
   * - 2026-12-23 top ECO run 7
     - fte_top
     - routed (pin access recomputed), signed off with one miss
     - 0.0 (latch ends)
     - 0
     - -5.7 (shift, FF, 13 endpoints)
     - 0
     - not read
     - 274,005 (die)
     - :doc:`2026-12-23-eco-rounds`
   * - 2026-12-23 clean-checkout make signoff (8f9e306)
     - both
     - sign-off
     - +37.3 / 0.0
     - 0
     - -2.1 FF (partition)
     - 0
     - 0
     - 28,465 / 274,005
     - :doc:`2026-12-23-release`
   * - 2026-12-23 ECO drift runs 8 to 10
     - fte_top
     - routed ECO
     - -100.8 to 0.0
     - \-
     - -2.9 to +4.2 BC
     - 0
     - \-
     - \-
     - :doc:`2026-12-23-eco-drift`
   * - 2026-12-24 clean-checkout make signoff (2ff0278) and its sign-off
     - both
     - sign-off
     - +28.3 / 0.0
     - 0
     - +1.4 FF (partition), +0.4 FF shift (top)
     - 0
     - 0
     - 28,465 / 274,005
     - :doc:`2026-12-24-release`
   * - 2026-12-24 clean-checkout make signoff (89009fc), own steps pass
     - both
     - sign-off
     - +28.3 / 0.0
     - 0
     - +1.4 FF (partition), +0.4 FF shift (top)
     - 0
     - 0
     - 28,465 / 274,005
     - :doc:`2026-12-24-confirm`
   * - 2026-12-24 four-state check on the final netlists (89009fc databases)
     - both
     - netlist simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`2026-12-24-fourstate-netlist`
   * - 2026-12-24 clean-checkout make signoff (666510d, data registers reset): partition PASS, top FAIL on one slew pin; four-state 17 of 17
     - both
     - sign-off
     - +28.3 / 0.0
     - 0
     - +1.4 FF (partition), +2.9 FF shift (top)
     - 0
     - 0
     - 28,465 / 274,005
     - :doc:`2026-12-24-reset-signoff`
   * - 2026-12-25 reset and PLL restart faults (1fd0761): tests fail before and pass after; make signoff of 3958569 stopped in phase 2
     - both
     - RTL tests, crossings on the routed base, layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`2026-12-25-reset-faults`
   * - 2026-12-25 make signoff of the reset fault RTL (3958569 resumed at 8dc9662): partition PASS, top FAIL on shift hold and two port-net slews; four-state 17 of 17
     - both
     - sign-off
     - +28.3 / 0.0
     - 0
     - +1.4 FF (partition), -9.0 FF shift (top)
     - 0
     - 0
     - 28,465 / 274,005
     - :doc:`2026-12-25-signoff-8dc9662`
   * - 2026-12-25 make signoff of the reset fault RTL with the two-round top ECO (resumed at a095b80, top sign-off at 40a9845): SIGNOFF PASS at both levels; flat timing, scan, four-state and PLL checks pass
     - both
     - sign-off
     - +28.3 / 0.0
     - 0
     - +1.4 FF (partition), +6.3 FF shift (top)
     - 0
     - 0
     - 28,465 / 274,005
     - :doc:`2026-12-25-signoff-a095b80`
   * - 2026-12-26 lost-packet mend (823b312): make signoff resumed on the partition of 40a9845; the top's new base layout routed clean; stopped in the top's second ECO round and resumed there; SIGNOFF PASS at both levels; flat timing, scan, four-state and PLL checks pass
     - both
     - sign-off
     - +28.3 / 0.0
     - 0
     - +1.4 FF (partition), +0.4 FF shift (top)
     - 0
     - 0
     - 28,465 / 274,005
     - :doc:`2026-12-26-lost-packets`
