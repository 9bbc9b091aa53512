Top clock trees against the partition's latency
===============================================

Runs: ``make flow-top-cts`` in the development variant ``topdev``, four times, against
partition views written by ``flow/lib/abstract.tcl`` from the partition's clock tree
database with the tree marked built (clock pin to register latency 301 to 455 ps at SS).
Then ``make flow-top-cts FLOW_VARIANT=base FLOW_THREADS=8`` against the routed partition's
views (243 to 361 ps at SS, 158 to 254 ps at FF). Figures are from placement parasitics,
the report of ``make flow-top-clock-report`` and the hold repair of the stage, which ran
with SS and FF loaded together and a hold margin of 10 ps.

First runs
----------

With the partition's placed views the balance could not run. The placed view's ``clk`` pin
has 2.9 pF and 683 ps of latency, since its tree does not exist yet, and the taps reached
the pins with ns of slew::

    Error: cts.tcl, 90 clock_balance.tcl: ... still 2412.247354375 ps short after 40 buffers

The tree builder first built only the fabric tree. It takes a net whose driver is a cell of
its own buffer list for a built tree::

    [WARNING CTS-0105] Net "core_clk_band1_5474" already has clock buffer core_clk_band1_5476. Skipping...

The branch buffers are now ``BUFx10``, which is not in its list. Its long-wire repair
(``-repair_clock_nets``) then cloned the column 0 branch buffer onto the tap, ahead of the
delay chain, and 16 band registers were clocked at 510 ps against 812 ps for the rest. The
repair is off, and the delay chain drives the branch buffer and any clone of it.

Centre registers
----------------

With one centre branch for the 3,387 other core registers, the tree builder spread them
over 97 ps at SS (143 ps with ``-balance_levels``), and hold repair added thousands of
buffers on the reduce tree, the peak tracker and the frequency estimator. The centre
registers now hang on four branches, one on each tap, by the nearest column, each with its
own delay chain to the same target.

.. list-table::
   :header-rows: 1

   * - Run (views)
     - Centre branches
     - Centre spread, SS (ps)
     - Core skew, SS (ps)
     - Hold buffers
     - On paths into a partition
   * - topdev (clock tree views)
     - one
     - 97.1
     - 379.6 (16 registers before the chain)
     - 2,584
     - \-
   * - topdev, ``-balance_levels``
     - one
     - 143.4
     - 161.3
     - 4,527
     - 3
   * - topdev
     - four
     - 8.1 to 24.8
     - 84.3
     - 1,364
     - 7
   * - base (routed views)
     - four
     - 9.5 to 21.0
     - 150.7
     - 1,529
     - 0

Base run
--------

From ``build/flow/reports/asap7/fte_top/base/clock_cts.txt`` at SS::

    core_clk top registers      insertion  656.7 /  716.0 /  807.5 ps (min/mean/max), skew 150.7 ps
    core_clk partition clk pins insertion  351.5 /  355.6 /  361.6 ps, skew  10.1 ps
    column 0:  288 band registers at  715.5 ps (spread 103.5), partition registers at  721.8 ps, offset   -6.3 ps
    column 3:  288 band registers at  715.0 ps (spread  11.7), partition registers at  713.6 ps, offset   +1.4 ps
    core_clk worst clock pin slew 115.1 ps
    fabric_clk port registers     248.0 /  255.8 /  262.6 ps,  -7.8 /  +6.8 ps from the mean
    Hold buffers added by repair: 1529, 0 of them on paths into a partition

The band registers of every column are within 11 ps of the partitions' registers at SS,
and no hold buffer sits on a path into a partition, which was the failing case of finding
R12 in the design review. The chains are matched at SS, so at FF the band registers run
ahead of the partitions' registers (about 100 ps in the ``topdev`` runs), and the paths
out of the partitions carry that margin.

Setup after the stage is -218.2 ps (TNS -3,533.9 ps). Every failing endpoint is a scan
path, timed because the flow leaves ``scan_en`` free: SI pins reached from ``scan_in`` at
the west edge within the functional mode's 888.9 ps bound, ``scan_out`` ports, and
partition ``scan_in`` pins behind lock-up latches, which get half a cycle. The worst
functional endpoint (``u_reduce_tree.column_sum[83]``) has +0.6 ps.

Open
----

- Column 0 and column 1 band registers spread over 103.5 and 70.2 ps at SS. Their leaf
  trees were not examined.
- The worst clock pin slew is 115.1 ps at SS. Sign-off holds the typical corner to 60 ps,
  which these runs did not measure.
- Synthesis merged the per-column request registers of ``band_pipe`` into one set
  (532 registers that drive partitions in several columns), so they hang on a centre
  branch and drive all eight partitions across the band.
