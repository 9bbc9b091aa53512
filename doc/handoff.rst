Hand-off views
==============

You receive ``fte_top`` as one hard block that holds eight placements of the hardened
partition ``fte_stream`` and the PLL black box ``fte_pll``. ``make handoff`` collects
every view of both levels from the databases of one flow variant that sign-off has read
into ``build/handoff`` and lists them, with their checksums and sources, in
``build/handoff/MANIFEST``. Nothing under ``build`` is kept in the repository.

Building the views
------------------

The variant is set by ``HANDOFF_VARIANT`` and is ``base-eco`` unless you name another
one, for example ``make handoff HANDOFF_VARIANT=base``. Before you run it, the variant
must have:

- the final databases of both levels (``6_final.odb``, ``.gds``, ``.v``) in
  ``build/flow/results/asap7/LEVEL/VARIANT``;
- a ``signoff run`` of each level on that variant in ``build/signoff/fte_stream`` and
  ``build/signoff/fte_top`` (``make signoff-stream`` and ``make signoff-top``), which
  extracts the parasitics of every corner;
- the flat timing reports of ``make check-flat-timing FLOW_VARIANT=VARIANT`` in
  ``build/checks/VARIANT``.

The target uses four threads. It empties ``build/handoff``, writes the abstracts and the
budget timing in sessions of their own under ``build/handoff/work``, and writes nothing
elsewhere. ``make handoff HANDOFF_VARIANT=base`` took 8 to 10 minutes.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - File
     - Content
     - Made from
   * - ``fte_top/fte_top.gds``
     - Assembled top with the partition layout in all eight placements
     - Final GDS of the top
   * - ``fte_stream/fte_stream.gds``
     - Partition layout
     - Final GDS of the partition
   * - ``LEVEL/LEVEL.lef``
     - Abstract with the pins and the obstructions of every routing layer used
     - ``flow/lib/abstract.tcl`` at SS
   * - ``LEVEL/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of the functional mode at one corner
     - ``flow/lib/abstract.tcl``, one session a corner
   * - ``LEVEL/LEVEL.v``
     - Final netlist with the scan chains and clock trees, without physical-only cells
     - The final database
   * - ``LEVEL/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics of each extraction corner
     - Extraction by ``signoff run``
   * - ``LEVEL/LEVEL_func.sdc``, ``_shift.sdc``
     - Constraints of each mode
     - ``constraints``
   * - ``fte_pll/fte_pll.lef``, ``fte_pll_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - PLL abstract and timing models
     - ``views/pll``
   * - ``fte_pll/fte_pll_blackbox.v``
     - Port list that synthesis reads as a black box
     - ``views/pll``
   * - ``fte_pll/fte_pll_stub.v``
     - Port stub with its outputs held low, for scan simulation
     - ``tests/scan``
   * - ``fte_pll/fte_pll_model.v``
     - Behavioural model with lock, loss of reference and phase hits, for simulation
     - ``tb``
   * - ``budgets/fte_stream_budget_func.sdc``, ``_shift.sdc``
     - Port budgets of the partition that hold in all eight placements
     - Timing of the top, see below
   * - ``budgets/u_streamN.txt``, ``budgets/summary.txt``
     - Margin of each placement, and the placement and corner that set each budget
     - Timing of the top
   * - ``flat_timing/flat_ss.*``, ``flat_ff.*``
     - Flat setup timing at SS and hold timing at FF across both levels: summary, worst
       paths and log
     - ``make check-flat-timing``

``LEVEL`` is ``fte_top`` or ``fte_stream``. Each Liberty view is written with one corner
loaded and from constraints without driving cells, so every view carries its own
corner's clock-to-output and no arc counts the delay of a port driver. The top view of a
corner reads the partition and PLL views of the same corner. The abstracts and the
budgets read the parasitics that sign-off extracted at the corner. ASAP7 has one set of
extraction rules, so the three SPEF files of a level carry the same values.

The SRAMs (``fakeram_256x64``, ``fakeram_256x128``) and the PLL have no layout in the
GDS, so your assembly must supply them. The SDC files source ``/opt/signoff/sdc.tcl``
of the sign-off command, which defines ``at_mean_arrival``, so your timing setup must
provide that procedure.

Manifest
--------

``MANIFEST`` has one line for each view, with tab-separated fields. Its header names the
commit of the checkout and says whether the tree differed from it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Content
   * - path
     - Relative to ``build/handoff``
   * - bytes, sha256
     - Size and SHA-256 checksum of the view
   * - variant
     - Flow variant, or ``-`` for a file kept in the repository
   * - database
     - Database that the view was written from or extracted from
   * - source
     - File that was copied, or the script that wrote the view
   * - commit, tree
     - ``git rev-parse HEAD`` of the checkout at hand-off, and ``dirty`` when
       ``git status`` lists changed or untracked files, ``clean`` otherwise

Note that the commit is that of the checkout when the views were collected. The build of
the databases is recorded by the run that made them.

Partition budgets
-----------------

A partition port budget is the delay outside the partition, counted from the clock
arrival at the reference register that ``at_mean_arrival`` picks nearest the mean
arrival of the partition registers. The analysis of the partition takes the late
arrival of that register for maximum delays and its early arrival for minimum delays, and
the budgets follow the same rule.

The budgets are derived from the routed database of the top with the SPEF from
sign-off and the Liberty view of the partition, in both modes at SS and FF, one session
each. For every placement the reference arrival is the late or early clock arrival at
the ``clk`` pin of the placement plus the latency of the reference register from that
pin, which is measured in a session of the partition with its own SPEF. The outside
delay that a port needs is then:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Budget
     - Need
   * - Input, maximum
     - Latest arrival at the pin minus the late reference arrival
   * - Input, minimum
     - Earliest arrival at the pin minus the early reference arrival
   * - Output, maximum
     - Late reference arrival plus the period, less the setup uncertainty and the
       earliest required time at the pin for setup
   * - Output, minimum
     - Early reference arrival plus the hold uncertainty, less the latest required time
       at the pin for hold

Each port group (a bus or a single port) gets one maximum, the largest need over its
bits, the eight placements and both corners, rounded up to 1 ps, and one minimum, the
smallest need, rounded down. ``fte_stream_budget_MODE.sdc`` writes them with the
clock, case analysis, driving cell and load of the partition. A pin that the top ties to a
constant in every placement (``cfg_addr[4]``) keeps its committed budget.

``budgets/u_streamN.txt`` shows, for each port group of one placement, the worst need
and its corner, and the margin against the derived budget and against the committed
budget in ``constraints/fte_stream_MODE.sdc``. The margin is the budget minus the need
for a maximum and the need minus the budget for a minimum, so a negative margin against
the committed budget shows where sign-off of the partition alone does not cover the top.
``budgets/summary.txt`` lists the derived set, the placement and corner that set each
value, the reference registers, and every committed budget that falls short.

These approximations are made:

- The reference latency is measured without the driving cell that the partition SDC
  puts on ``clk``, as in the Liberty view, so the slew at the clock pin differs from
  that in the top.
- The need of an input is taken at the pin. The partition SDC adds a
  ``BUFx2_ASAP7_75t_L`` driver behind it, a few picoseconds that the hold analysis of
  the partition counts and the top does not.
- OpenSTA passes no rising clock edge through a clock gate whose test enable is held at
  1, so in shift mode the mean arrival would leave out the gated registers. Both modes
  therefore take the reference register and its latency from the functional
  constraints, since the clock network is the same.

Checks and their self-test
--------------------------

``make handoff`` stops a step, goes on with the others and exits non-zero, naming the
file, when:

- a view is missing or empty, in which case no ``MANIFEST`` is written;
- the sign-off report of a level did not read ``6_final.odb`` of the variant as it is
  now, or the SPEF that sign-off extracted at a corner is missing;
- a flat timing log names other netlists, or a flat timing report is older than the
  netlists;
- the GDS of the top does not hold exactly eight placements of ``fte_stream`` whose
  shapes and instances match the GDS of the partition;
- a budgeted partition pin has no timing at the top and is not tied.

``make handoff-selftest`` runs each of these on a doctored copy of its input, after a
``make handoff``, and fails unless every check fails and names the fault.
