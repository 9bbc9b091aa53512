Design review
=============

The plan was reviewed before any design work by working concrete cases through it.
Every fault that could be shown with a failing case is listed below with its severity,
the change made to the plan and the test or run that covers it. Rows R1 to R13 come
from the review of the plan, and rows 14 to 19 from a later review of the changed
plan. Each change was made in the plan before the RTL was written, and the interface
chapter states the result.

Bench runs are named by their plusarg (``+test=NAME`` of ``tb/fte_top_tb.sv``), and
every one passed on RTL and on the synthesized and final netlists in the sign-off runs of
both levels' ECO results, flow variant ``base-eco`` (``make signoff-stream``, and run 7
of the top, run record "ECO rounds with pin access recomputed"). The four-state run is
``make fourstate`` (``tests/fourstate/run.sh``), which CI runs with its self-test. On the
final netlists of the clean-checkout run of 666510d (``make signoff``'s
``signoff-fourstate`` step, run record "Clean-checkout make signoff of 666510d") every
four-state check named below passed, with every state element unknown at time 0 and from
known random states. On those of the run of 89009fc (release 1.0, run record "Four-state
check on the final netlists") ``r10_sram_two_captures`` had failed on unknown frequency
fields from four-state gate pessimism on the estimator's unreset data registers, which
666510d now resets. Each
figure after a test name names the variant or run that gave it. The floorplan check
figures come from ``make check-floorplan`` on the placed databases of variant ``base``,
which the ECO starts from.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A line fed one sample a cycle needs 256 shifts for the 128 offsets of a slot, so
       the correlator gave half an offset a cycle, and the planned cycle figure still
       passed.
     - high
     - A shadow line fills with the next slot's first 128 samples and loads the main
       line at the slot boundary. The sample memory is read twice in four cycles. The
       figure is now the extra cycles per extra offset of a four-slot search over a
       one-slot search, at most 1.05.
     - ``workload`` (``FIGURE offset_cycles``), 1.008 at the top (run record "Top
       sign-off of the second layout") and 1.002 in the partition's sign-off run on
       ``base-eco``, against at most 1.05
   * - R2
     - Every PLL pin lies inside the keep-out ring, ``ref_clk`` enters from the west, a
       52 um band left no room beside the ring, and partition pins faced it.
     - high
     - The ring is free of cells only, no signal is routed over the PLL body, and only
       PLL nets cross the ring. The band is about 60 um tall, and partition pins start
       65 um from the west end of the pin edge.
     - ``make check-pll`` on the routed top of variant ``base`` (no cell in the ring or on
       the body, no foreign net in the ring, no signal net over the body), passed, and
       ``make signoff-pll`` on ``base-eco`` of the run record "Clean-checkout make signoff of 2ff0278, and sign-off of its databases", passed. Its self-test ``make checks-selftest`` fails it on
       doctored copies of that routed database: a wire planted across the body on M4
       (``body-routing``), a foreign wire on M4 and a foreign via in the ring
       (``ring-routing``), while the unmodified database passes (logs in
       ``build/checks/base/selftest/pll``). ``make check-floorplan`` items ``pll``,
       ``pll-ring-cells``, ``pll-ring-blockage``, ``pll-routing-blockage`` and ``pins``,
       passed
   * - R3
     - At ``NUM_HYP`` = 6 one bank of four was missing and a write met a read in one
       single-port bank every cycle. Above 8 the hypotheses repeat.
     - high
     - Bank j holds hypotheses 2j and 2j+1 of four consecutive offsets, so each bank
       sees one read and one write in four cycles for any even ``NUM_HYP``. Segment sums
       take 256/(16 x ``NUM_HYP``) beats rounded up. ``NUM_HYP`` is 6 or 8.
     - ``make flow-stream-synth`` and ``make flow-size-trial`` (synthesis at 8 and 6,
       specification chapter, Sizing parameter), the assertions in ``accumulator`` that
       no bank gets two accesses in one cycle (every bench run), and ``workload`` (full
       search at one offset a cycle against the model)
   * - R4
     - A ``cmd_ready`` decoded from ``cmd_data`` has -0.16 ns of slack, and a core packet
       sent before the PLL packets hangs the stream at power-on.
     - high
     - ``cmd_ready`` comes from a register. A core packet waits while the core is in
       reset, the PLL packets must come first, and a fabric reset clears the stall.
     - sign-off setup in the functional mode, which passes on the top's ECO result (run
       7, run record "ECO rounds with pin access recomputed"), ``power_on_order``
   * - R5
     - The core clock stops while the PLL is in reset, so the report FIFO's core pointer
       kept its power-up value and ``rpt_valid`` rose on garbage. A fabric reset stopped
       the PLL, and a 1 ns lock dropout replayed old commands.
     - high
     - A core-in-reset flag holds the fabric side of each FIFO closed or empty, the core
       stays in reset 18 cycles after lock, and the PLL control registers are reset only
       at power-on.
     - the power-on of every bench run (``rpt_valid`` 0 for 200 fabric cycles with the
       PLL in reset), the four-state checks ``r5_power_on_pll_held`` and
       ``r5_one_sided_reset_clock_stopped`` (``make fourstate``), ``fabric_reset``,
       ``lock_glitch``
   * - R6
     - The fabric saw a core reset two to three edges late, so accepted packets were
       lost and a report word on offer was withdrawn.
     - high
     - The flag stops core packets at once, packets in the FIFO are counted as lost, and
       every outgoing word sits in a fabric register that only a fabric reset clears.
     - ``core_reset``, ``backpressure``
   * - R7
     - Three full-scale bursts on one beam exceed 16 bits, and the wrapped sum moves the
       peak.
     - high
     - The accumulator add saturates at 0xFFFF and sets the saturated flag. The
       reduction carries 19 bits.
     - ``saturation``
   * - R8
     - Scan shift toggles the 26 PLL control flops at 200 MHz.
     - medium
     - ``pll_clamp`` holds ``pll_reset`` at 1 and the other PLL inputs at 0 in test mode.
     - ``make scan-sim-top``, which checks that the PLL control pins hold while every
       chain shifts (57,834 samples without a change on the final netlist of variant
       ``base``, run record "Top sign-off of the second layout"), passed, and its
       self-test ``make scan-selftest-top`` with the clamp bypassed. On ``base-eco``
       (``make signoff-scan-sim`` of the run record "Clean-checkout make signoff of 2ff0278, and sign-off of its databases"), 57,834 samples without a change, passed.
   * - R9
     - A commanded search in mid-capture read a half-written slot, a long window
       overwrote its own bursts, and a burst during a recompute overwrote its slot.
     - medium
     - Busy bits per slot, a capture into a busy slot is dropped and flagged, a
       commanded search waits for a capture into its slots, and a window holds at most
       four bursts.
     - ``capture_busy``
   * - R10
     - The SRAM read data lasts one cycle (X after it in the kit model), and the kit
       model ORs writes, so a second burst in a slot reads back wrong.
     - medium
     - Every SRAM user registers read data in the cycle after the read, and the project
       simulates with its own write-replace models.
     - ``sram_traffic``, and the four-state check ``r10_sram_two_captures``
       (``make fourstate``) with two captures into one slot and two searches on one beam
   * - R11
     - The shared ``VSS`` at the west end carries the return current of two partitions
       and the band, so the PLL could see 4% across its pins.
     - medium
     - The 2% PLL limit counts the ``VDD_PLL`` drop and the ``VSS`` rise together, with
       dedicated ``VSS`` bumps beside the ``VDD_PLL`` bumps.
     - ``make check-pll`` item ``pll-supply`` on sign-off's voltage files of variant
       ``base``, 0.36% against 2% (run record "Top sign-off of the second layout"), and its
       self-test ``make checks-selftest`` with ``VSS`` raised to 20 mV at the PLL
   * - R12
     - Band registers on the column tap are clocked 80 to 100 ps (FF) ahead of the
       partition registers they feed, so about 790 inputs miss hold and need about 3,000
       hold cells.
     - medium
     - The band registers of a column hang on a branch delayed by the partition's clock
       latency from its abstract.
     - ``make check-flat-timing`` on ``base-eco``, hold at FF, which passes at +3.6 ps
       with none of the worst ten paths across a partition boundary (run record "ECO
       rounds with pin access recomputed"), and the flow's clock report (``make
       flow-top-clock-report``), which counts no hold buffer on a path into a partition
       (2,504 buffers in the routed top of variant ``base``, 1,529 in the run table's
       clock tree row)
   * - R13
     - "Back-to-back pairs" contradicted "channels between the pins", and 84 um SRAMs did
       not fit the southern half of a 155 um partition.
     - low
     - Face-to-face pairs 14 um or more above the south edge, and a partition of about
       125 x 162 um.
     - ``make check-floorplan`` items ``bank-south``, ``bank-pairs``,
       ``bank-channel`` and ``sample-ram-north``, passed, also run in CI on the
       partition's global placement. The outline grew to 148.068 x 192.24 um with the
       synthesized size (specification chapter, Partition floorplan).
   * - 14
     - A fabric reset alone reset the fabric FIFO pointers against running core
       pointers, so commands, samples and reports were replayed.
     - high
     - Fabric-side pointers are cleared only while the core is in reset. The core
       abandons a window in capture and sets the dropped flag.
     - ``fabric_reset``
   * - 15
     - A ``REPLICA``, ``SCALE`` or ``THRESHOLD`` packet could change the configuration in
       the middle of a running search.
     - medium
     - These packets wait while a search runs or is queued.
     - ``replica_hold``
   * - 16
     - A window search waiting in the queue did not protect its slots, so the next
       capture could overwrite them.
     - medium
     - A window's slots are busy from its last sample until no running or queued window
       search needs them.
     - ``capture_busy``
   * - 17
     - After loss of lock, a core packet waiting in the input stage blocked the
       ``PLL_CTRL`` packets that could restart the PLL.
     - high
     - The fabric pulses ``pll_reset`` on its own, with the divider held, for as long
       as lock is lost and the PLL is enabled and not held in reset by command.
       ``PLL_CTRL`` writes do not end the pulses.
     - ``lock_loss``
   * - 18
     - The core-in-reset flag rose asynchronously into running fabric logic.
     - medium
     - Both edges of the flag are synchronized, and the core holds its FIFO pointers for
       8 core cycles before clearing them.
     - ``lock_glitch``, ``core_reset``
   * - 19
     - The slot used for the frequency estimate was undefined when several slots of the
       search share the peak's beam.
     - medium
     - Every slot of the peak's beam is recomputed, and the products are summed over
       slots, streams and segment pairs. Each extra slot adds one recompute to the
       frequency word's latency, while the throughput figure is timed to the timing
       word.
     - ``multi_slot``
