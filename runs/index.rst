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
