Zaruma-FTE specification
========================

Zaruma-FTE is the joint frequency and timing estimator of a millimeter-wave handset
modem. It takes the eight receive streams of four dual-polarized antenna modules from
the decimator, stores the synchronization bursts of each stream, and correlates them
against the replica of the synchronization symbol at eight frequency hypotheses. For
each search it reports the analog beam and the timing offset of the strongest
correlation with an interpolated fraction, and the frequency offset taken from the
phase slope across the symbol. A sequencer configures it and reads its reports over
64-bit valid/ready streams on the fabric clock.

The estimator is built in ASAP7 as two levels. The stream partition ``fte_stream``
serves one stream, is hardened once and is placed eight times. The top ``fte_top``
holds the PLL, the fabric interfaces, and a band of shared logic between the two rows
of partitions.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Core clock
     - 1.125 GHz (0.8889 ns) from the PLL, 153.6 MHz reference
   * - Fabric clock
     - 500 MHz, asynchronous to the core clock
   * - Sample rate
     - 15.36 Msps per stream, eight streams
   * - Throughput
     - One timing offset per core cycle in every partition
   * - Hypotheses
     - ``NUM_HYP`` = 8, spaced 120 kHz
   * - Size
     - 57,400 cells per partition and 33,839 in the top as synthesized (33,208 before the
       estimator's data registers took the reset at commit 666510d; planned 27,000
       and 16,000), 40 SRAMs
   * - Partition die
     - 148.068 x 192.24 um with five SRAMs (planned about 125 x 162 um)
   * - Top die
     - 609.876 x 449.28 um (planned about 535 x 390 um)

The ports, the command and report formats, and every rule where requests meet are
given in the interface chapter. The arithmetic chapter defines every number bit for
bit. This chapter describes how the design produces them and how it is laid out.

Function and pipeline
---------------------

A synchronization burst is 256 samples of one stream. Each partition keeps the last
four bursts of its stream in four slots of its sample memory. A window captures one to
four bursts into consecutive slots, and a search correlates a set of stored slots. The
128 timing offsets of a slot are correlated one per cycle, and the magnitudes of the
hypotheses are accumulated per beam and offset. The top then reads the accumulated
entries of all partitions, sums them, finds the peak, interpolates its offset, and has
every partition recompute its segment sums at the peak for the frequency estimate.

All cycle counts in this section are core cycles.

Partition
~~~~~~~~~

Ingress
   The ingress registers each sample at the port, packs four samples of a burst into a
   64-bit word (sample j of the word in bits 16j+15 to 16j) and writes the word at
   address {slot, index[7:2]}. The word is in memory three or four cycles after its
   last sample was on the port.

Sample memory schedule
   One ``fakeram_256x64`` holds the four slots. A free-running count divides time into
   periods of four cycles. The correlator reads in phases 0 and 2 of each period, and a
   waiting word is written in the next phase 1 or 3, so a write waits at most one
   cycle. Read data is valid only in the cycle after the read, and the correlator
   registers it then.

Main and shadow lines
   The correlator holds a main line of 128 samples that shifts by one sample per cycle,
   so that it holds offset o of the slot in one cycle and offset o+1 in the next.
   Samples 128 to 255 of the slot enter it from a tail register, which is loaded with
   one word (four samples) per period from one of the two read phases. The other read
   phase fills a shadow line with the first 32 words (128 samples) of the next slot,
   which loads the main line in parallel at the slot boundary. A slot therefore takes
   exactly 128 cycles, and back-to-back correlations run without a gap. Every sample
   is read once, into one line or the other.

   Each sample is stored in the lines as the pair I+Q and I-Q. The product of a sample
   with a conjugate chip (plus or minus 1, plus or minus j) is then one of the two
   values for each part, possibly negated. A negation is a bit inversion, and the
   missing +1 of each negated tap is added once per segment as a count taken from the
   replica. The 32 word groups of the shadow line, the eight segments of the main line,
   the tail register and the replica words each have a clock gate.

Segment adder trees
   Each part of a segment (16 taps) is summed by a carry-save tree in three register
   stages. The first reduces 16 rows to 4, the second reduces those 4 and a constant
   row to 2, and the third adds them.
   Every tap enters the tree with its sign bit inverted (offset by 256), so every row
   is non-negative. The constant row removes the offset and adds the count of negated
   taps. The sums are exact in 14 bits.

Transform
   The eight-point transform across the segment sums takes six register stages, two
   of them for the constant K. The partial products of 181 = 128 + 32 + 16 + 4 + 1 are
   reduced to two rows in one stage and added in the next. With ``NUM_HYP`` = 6 only bins
   1 to 6 are kept.

Magnitude
   Four register stages form the absolute values, the larger and smaller part, the
   estimate, and the scaled and saturated 16-bit result.

Accumulator read, add and write
   Bank j holds hypotheses 2j and 2j+1 of four consecutive offsets in one 128-bit word.
   The word of a group of four offsets is read two cycles before the group's first
   magnitude arrives and is held in a word register. Each sum is taken from the lowest
   lane of that register and enters at the top as the register shifts down by one
   lane, so after four sums the lanes are back in order. The finished word goes to a
   write register and is written in the next cycle, four cycles after the group's
   first sum. Every bank therefore sees one read and one write in four cycles, never
   in the same cycle. The first slot of a beam in a search (``ctl_clear`` at 1) clears
   the word register in place of the read. The add saturates at 65,535.

   An entry is written 14 cycles after the main line held its group's last offset,
   with 3 cycles in the adder trees, 6 in the transform, 4 in the magnitude units and
   one in the write register.

Correlate timing
   On an idle partition, the first accumulator write follows a correlate request on
   the ports by 88 to 91 cycles, depending on the phase of the four-cycle period. The
   request reaches the queue in two cycles, the shadow line fills in 64, the boundary
   follows at the end of the next period, and the first group is written 18 cycles
   after the boundary. ``sts_busy`` rises two cycles after the request is on the ports
   and falls in the cycle after the slot's last accumulator write, 213 to 216 cycles
   after the request. Each further slot requested back to back adds exactly 128
   cycles. For a correlate request that arrives while another runs, but not in the
   next cycle, ``sts_busy`` falls at least 128 cycles later than it would for the one
   ahead alone, and at most 344 cycles after the later request.

Readout
   A readout request reads every bank at address {beam, offset[6:2]} in the cycle after
   the request is registered, selects the lane offset[1:0], and puts the ``NUM_HYP``
   entries into the ``res_data`` register. ``res_valid`` follows the request by exactly
   three cycles, and the top can read one entry per cycle. A request that arrives
   while ``sts_busy`` is 1 is ignored.

Recompute
   A recompute at offset o = 4w + r fills the shadow line from word w and the tail
   from word w + 32, loads the main line, shifts it r more times and holds the eight
   segment sums. The sums are held 74 to 80 cycles after the request is on the ports
   (74 to 77 for r = 0, one cycle more for each step of r), and ``sts_busy`` falls one
   cycle later. A send request puts one beat of the held sums on ``res_data``, again
   exactly three cycles after the request.

Top
~~~

Capture
   The core takes every sample bus word from the sample FIFO as soon as it is there,
   which is more than twice the bus rate. While a window runs, each sample is tagged
   with its slot and index and passes through one register under each column to the
   two partitions of that column, stream n to partition n. A slot's tag becomes valid
   with the burst's last sample, and the window's search is queued with its last
   sample. A burst whose slot is busy is dropped whole and never reaches the
   partitions.

Search sequence
   A search first sends one correlate request per slot, one per cycle. After a guard of
   10 cycles, which covers the request's way to the partitions and back, it waits
   until every partition's ``sts_busy`` has fallen. It then reads the entries of the
   search's beams, in ascending beam order and offsets 0 to 127, one per cycle, waits
   13 cycles for the last entry to pass the peak tracker, and starts the
   interpolation. For a search of one slot the readout starts 218 cycles after the
   search, and each further slot adds 128 cycles.

   ``CAPTURE`` waits in the command FIFO while a capture runs or the search queue is
   full, and ``SEARCH`` waits while the queue is full, or while a capture runs and the
   queue is not empty. One queue entry is thus always free for the search of the
   window in capture.

Readout path
   An accumulator read reaches the peak register in 7 of the 8 cycles allowed:

   ===== =========================================================
   Cycle Register
   ===== =========================================================
   0     SRAM read (launch)
   1     partition output register ``res_data``
   2     band input register
   3     column sum, north plus south (17 bits)
   4     pair sum of two columns (18 bits)
   5     total at the band centre (19 bits)
   6     largest hypothesis of each half of the entry
   7     peak register, compared against the entry's largest value
   ===== =========================================================

   The request itself takes three cycles from the sequencer to the SRAM read (the
   request register, the band register under the column and the partition's input
   register).

Interpolation
   A sequential divider forms the fraction in one setup cycle and eight division
   steps, one quotient bit per cycle. The interpolation takes 11 cycles, and the
   timing word is pushed in the cycle after it.

Frequency estimate
   For each slot of the search on the peak's beam, the sequencer sends one recompute
   request at the peak offset and waits for ``sts_busy`` as before. It then sends the
   two beats of held sums to one partition at a time, one partition every 128 cycles,
   while the reduction tree passes that partition's sums alone. The estimator stores
   the 16 parts and works through the seven pairs of adjacent segments in turn. A
   radix-4 Booth multiplier forms each pair's products in two passes of eight cycles,
   one by S[m].re and one by S[m].im, for both parts of the product at once, and P is
   accumulated in two 18-bit halves on consecutive cycles. A partition takes 113
   cycles, and a slot about 1,107 cycles, 1,024 of them for the sends.

   After the last slot, a vectoring CORDIC of 16 iterations, each a shift and two
   half-width adds, with the normalization before it and the scaling to hertz by shifts
   and adds after it, gives the angle and the frequency in 87 cycles.

Report
   Each word is formed in a register and pushed into the report FIFO once the FIFO can
   take it. A word reaches ``rpt_data`` about 9 core cycles after its push when
   ``rpt_ready`` is 1.

Search budget
   The table gives the search of one slot and of four slots on one beam, measured from
   the cycle in which the search starts. The search starts two cycles after its packet
   leaves the command FIFO, which is four to five core cycles after the packet was
   accepted when the queue is empty. Steps that wait for the partitions vary by up to
   three cycles with the phase of their four-cycle period.

   ================================= ========= ==========
   Step                              One slot  Four slots
   ================================= ========= ==========
   correlation and busy wait         218       603
   readout of one beam               128       128
   readout drain                     13        13
   interpolation and timing word     12        12
   timing word pushed at             371       756
   recompute and sends, all slots    1,111     4,431
   estimate drain                    13        13
   CORDIC and frequency word         87        87
   frequency word pushed at          1,582     5,287
   ================================= ========= ==========

   A search of one slot thus takes about 387 cycles from the acceptance of its packet
   to the timing word on ``rpt_data``, and about 1,598 to the frequency word. The
   four-slot search takes 385 cycles more to the timing word, which is one cycle per
   extra offset within the phase variation. This is the figure that the workload run
   measures (``FIGURE offset_cycles``, the difference between a four-slot and a
   one-slot search on one beam divided by the 384 extra offsets, with a limit of 1.05).
   Timing to the timing word leaves out the recompute, which grows by about 1,107
   cycles for each slot on the peak's beam.

Number formats
--------------

The arithmetic chapter gives the exact formulas. The widths at each stage are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Value
     - Width
     - Range
   * - Sample I and Q
     - 8 signed
     - -128 to 127
   * - Stored tap pair I+Q, I-Q
     - 9 signed each
     - -256 to 255
   * - Segment sum, each part
     - 14 signed
     - -4,096 to 4,096
   * - Hypothesis H, each part
     - 17 signed
     - within 46,341
   * - Magnitude M
     - 16 unsigned
     - saturated at 65,535
   * - Accumulator entry A
     - 16 unsigned
     - saturated at 65,535
   * - Stream sum T and metric
     - 19 unsigned
     - up to 8 x 65,535
   * - Fraction
     - 9 signed
     - -128 to 128, in 1/256
   * - Phase sum P, each part
     - 36 signed in the RTL
     - fits 35 bits
   * - Angle
     - 16 signed
     - 32,768 is pi
   * - Frequency
     - 20 signed
     - hertz

Commands and reports
--------------------

The interface chapter gives every command packet, report word, flag and status field.
The command input stage takes at most one packet every two fabric cycles. Core packets
cross to the core through a command FIFO of four words and are executed in order.
Reports cross back through a report FIFO of eight words and leave from a fabric
register. A status reply waits in its own one-word buffer, and the interface chapter
states when it goes out ahead of the report words.

Resets
------

Each clock domain has its own reset pin. The interface chapter states what each reset
does at the ports. Inside the design:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect
   * - Power-on
     - Both pins low together for four fabric cycles or more reset the fabric logic and
       the PLL control registers (``pll_reset`` 1, ``pll_enable`` 0, divider 0). Each
       pin's level passes a two-stage synchronizer on the fabric clock, and the
       power-on reset is a register set when three samples in a row show both pins low,
       so pins whose low phases overlap by less than a fabric cycle never give it. The
       core clock stands still until the PLL locks, and the core stays in reset until 18
       core cycles after lock, so its synchronous resets act once the clock runs.
   * - ``fabric_rst_n`` alone
     - The fabric registers are reset. The PLL control registers, the FIFO pointers on
       both sides and the core keep running. The writes into the command and sample
       FIFOs, the reads from the report FIFO and the execution of ``PLL_CTRL`` see the
       reset through a flop, as asserted at a fabric edge, so a reset at any instant
       leaves those registers whole. The core sees the reset through a synchronizer and
       abandons a window in capture.
   * - ``core_rst_n`` alone
     - The core and the partitions are reset. The reset is released through an
       18-stage chain on the core clock: two synchronizing stages and 16 stages that
       hold the core in reset while its synchronous resets act. The fabric sees the
       core in reset through a synchronizer within two fabric cycles, then closes the
       command and sample FIFOs and empties the report FIFO. The core's reads from the
       command and sample FIFOs see the reset through a flop, as asserted at a core
       edge, so at its first edge in reset the core can still read a packet, which its
       reset discards. The command FIFO therefore passes a read to the fabric only at
       the next core edge, and only if that edge does not see the core in reset: a
       packet read at the first edge in reset is never seen as taken. The fabric adds
       the packets written and not passed on to the lost-packet count at its second
       edge that sees the core in reset, when a read passed on at the core's first edge
       in reset has crossed, since the core clock is faster than the fabric clock; it
       clears its write pointer from that edge on. The core clears its FIFO pointers
       only after eight cycles in reset, so the fabric has closed first.
   * - Loss of ``lock``
     - Acts as a core reset. If the PLL is enabled and not held in reset by command,
       the fabric pulses ``pll_reset`` for 16 fabric cycles with the divider held, and
       again every 4,096 fabric cycles from the loss of lock, for as long as lock is
       lost and the PLL is enabled and not held in reset by command. ``PLL_CTRL``
       writes do not end the restart.

In test mode the fabric and core reset synchronizers pass their pins through, so scan
controls the resets, and lock is ignored. The power-on detector is made of plain flops
on the scan chains.

Power-on order
--------------

The PLL must run before any core packet is sent, because a core packet waits at the
input stage while the core is in reset and blocks the packets behind it.

1. Hold ``fabric_rst_n`` and ``core_rst_n`` low together for at least four fabric
   cycles with ``fabric_clk`` and ``ref_clk`` running, then release both.
2. Send ``PLL_CTRL`` with the divider 480,000, ``pll_reset`` 1, ``pll_enable`` 1 and
   the load bit (0x1000_0007_0007_5300). The divider loads because the packet sets
   ``pll_reset`` and the ``pll_reset`` register still holds its power-on value of 1.
3. Send ``PLL_CTRL`` with ``pll_reset`` 0 and ``pll_enable`` 1
   (0x1000_0001_0000_0000).
4. Send ``STATUS`` (0x2000_0000_0000_0000) until the status word shows lock (bit 59)
   and the core out of reset (bit 58 at 0). The core leaves reset 18 core cycles after
   lock.
5. Send the core packets: ``REPLICA`` words, ``SCALE``, ``THRESHOLD``, ``WINDOW``, then
   ``CAPTURE`` or ``SEARCH``.

If a core packet was sent too early, a fabric reset clears it without touching the
PLL, and you can start again at step 2.

Surviving mutants
-----------------

The partition's mutant run (``make mutants-stream``) leaves four of its drawn mutants
uncaught. Two of them change nothing at the partition's ports in the functional mode,
and ``make mutant-proofs`` proves the property that each of them rests on. The other
two change only what the interface chapter leaves open, so no testbench case written
from it can catch them.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change
     - Reason it survives
   * - 6, all modules
     - Clock inverted at the clock gate of shadow word group 14
     - The group is written at the falling edge, half a cycle early. The main line
       reads the shadow line only in a boundary cycle, and no shadow group is written
       in a boundary cycle (proof ``shadow_write``), so every load sees the same words.
       In shift mode (``scan_en`` at 1) the group would be clocked on the falling edge,
       but the mutant run holds ``scan_en`` at 0.
   * - 19, all modules
     - Bit 1 of ``next_shift`` inverted after its load select
     - The bit is inverted in every cycle from the commit on, and ``run_shift`` takes it
       exactly four cycles later, after an even number of inversions. A copy that
       follows the mutant equals ``run_shift`` whenever ``run_valid`` is 1 and gives
       the same ``line_valid`` in every cycle (proof ``next_shift``).
   * - 99, control
     - ``phase_count`` reset to 1
     - The four-cycle period runs one cycle ahead after a reset. Its position is not
       specified, and every port time that depends on it is given as a range over the
       four phases (correlate and recompute timing, search budget).
   * - 103, control
     - ``res_data`` loaded with the send beat whenever no readout is pending
     - ``res_data`` changes only in cycles in which ``res_valid`` is 0 (proof
       ``res_data``), and the interface chapter gives its content only in a cycle with
       ``res_valid`` at 1. The reduction tree passes a partition's result only with
       its ``res_valid``, so the top's ports do not change either.

Each proof binds a check module from tests/formal to the unmodified RTL of the
correlator or the result port, leaves every input of that module free after a reset,
and runs SymbiYosys with the ``abc pdr`` engine on one thread (results in
build/formal/proofs). The step from each property to the ports is read from the RTL.
The shadow line feeds only the main line's boundary load, ``next_shift`` feeds only
``run_shift``, and ``run_shift`` feeds only ``line_valid`` and itself. The target
fails on a failed or undecided proof. ``make mutant-proofs-selftest`` shows each proof
failing on a doctored copy of the RTL (the boundary moved into phase 1) or of its check
(the shift bit inverted once at the load, ``res_data`` compared in every cycle).

Floorplan and clocking
----------------------

This section describes the layout as built. The outlines are derived here from the frozen
netlist and the partition's abstract, and are fixed in the floorplan scripts from RTL
freeze on, so a closure change cannot grow them. Each level is finished by an ECO on its
routed database (see `ECO on the routed databases`_), and its result, flow variant
``base-eco``, is what sign-off, the top and the hand-off read. Every measured figure names
the run record that measured it. Figures that the ECO does not change, or that no check has
yet measured on its result, come from the layout before it (variant ``base``).

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is a portrait rectangle of 1.3:1 at 56% starting utilization of the frozen
netlist, with every flop counted at the size of the scan flop (``SDFHx1``) that replaces
it after the floorplan. The frozen netlist has 8,721.5 um2 of standard cells
counted in that way and 4 x 16.72 x 84 + 16.72 x 42 = 6,320.2 um2 of SRAM, so the core
needs (8,721.5 + 6,320.2) / 0.56 = 26,860 um2. Its width is the square root of
26,860 / 1.3, rounded up to a whole site of 0.054 um, which gives 143.748 um. Its height
is 1.3 times that, rounded up to a multiple of 2.16 um so that macros flush with the north
edge stay on the M4 tracks, which gives 187.92 um. With a margin of 2.16 um on each side
the die is 148.068 x 192.24 um. ``flow/fte_stream/floorplan.tcl`` sets this core, 2,662
sites wide and 87 times 2.16 um tall.

The plan assumed about 5,000 um2 of standard cells and a partition of about 125 x 162 um.
The synthesized partition has twice the planned cell count (see `Sizing parameter`_),
which accounts for the larger outline.

.. list-table::
   :header-rows: 1
   :widths: 16 36 20 12 16

   * - Macro
     - Instance
     - Origin (um)
     - Orient
     - Pins face
   * - Bank 0
     - ``u_accumulator.u_bank0.u_mem``
     - 2.160, 17.280
     - MY
     - east
   * - Bank 1
     - ``u_accumulator.u_bank1.u_mem``
     - 57.314, 17.280
     - R0
     - west
   * - Bank 2
     - ``u_accumulator.u_bank2.u_mem``
     - 74.034, 17.280
     - MY
     - east
   * - Bank 3
     - ``u_accumulator.fourth_bank.u_bank3.u_mem``
     - 129.188, 17.280
     - R0
     - west
   * - Sample SRAM
     - ``u_sample_ram.u_mem``
     - 2.160, 148.080
     - MY
     - east

The banks stand 15.12 um above the south edge of the core in two face-to-face pairs.
Each channel between a pair is 143.748 / 2 - 2 x 16.72 = 38.43 um wide and holds the
pair's read, add and write logic, and banks 1 and 2 stand back to back on the centre
line. The strip below the banks holds the result registers and the port registers beside
the pins. The banks reach 99.12 um above the core's south edge and the sample SRAM takes
the top 42 um at the west edge, which leaves 46.8 um of full-width rows between them for
the correlator lines, adder trees, transform and magnitude logic. Narrow samples travel
north, and the 128-bit results come back south to the pins over the shortest path.

A macro is either flush with the core edge or at least 14 um from it, because rows
narrower than that get no tap. ``flow/fte_stream/blockages.tcl`` caps the cell density at
40% in soft blockages 4.32 um deep on both sides of each channel's two mouths, because
every wire between a channel and the rest of the partition passes there.

Every signal pin is on the south edge on M5, in the range from 65 um to the east end that
``flow/fte_stream/pins.tcl`` gives the pin placer. The 234 pins at ``NUM_HYP`` = 8 occupy
65.0 to 117.9 um in the current layout, one pin every 0.227 um on average, which is about
every fifth M5 track (pitch 0.048 um). The supply pins are the grid's M5 straps (see
`Power grids and bumps`_). Signals route on M2 to M5, and M6 and above are left to the
top.

.. figure:: figures/fte_stream_routed.png
   :width: 60%

   The routed partition with north at the top: accumulator banks (green), sample SRAM
   (orange), standard cells (blue) and the density blockages at the channel mouths (red).
   ``make picture-stream`` draws it with ``doc/figures/layout_picture.py`` from
   ``build/flow/results/asap7/fte_stream/VARIANT/6_final.odb``.

After the ECO the cells take 10,030 um2 and the core is 60.9% full with the macros
(``make signoff-stream`` on variant ``base-eco``, run record "ECO rounds with pin access
recomputed").

Top floorplan
~~~~~~~~~~~~~

``flow/fte_top/floorplan.tcl`` places the partitions from their abstract by the rules
below, and stops if they no longer fit the fixed die. Four columns of 148.068 um already
take 592.3 um, more than the target width of 535 um, so the channels between columns go to
their minimum of 4.32 um. The column pitch is then rounded up to the 0.432 um grid that
keeps the partitions' tracks in line with the top's, which gives a pitch of 152.496 um and
channels of 4.428 um. The south row starts at y = 2.16 um. The north row starts at the
first multiple of 2.16 um at or above 2.16 + 192.24 + 60 um, which is 254.88 um, so the
band between the rows is 60.48 um tall (y = 194.40 to 254.88 um). The die is 2 x 2.16 + 3
x 152.496 + 148.068 = 609.876 um wide and 254.88 + 192.24 + 2.16 = 449.28 um tall.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Instances
     - Origin (um)
     - Orientation
   * - ``u_stream0`` to ``u_stream3``
     - x = 2.160, 154.656, 307.152, 459.648, y = 254.880
     - R0, north row
   * - ``u_stream4`` to ``u_stream7``
     - x as above, y = 2.160
     - MX, south row
   * - ``u_pll``
     - 12.160, 208.656
     - R0, pin face east

The south row is mirrored about the x axis, so every pin edge faces the band and each pin
keeps its x position in both rows. One budget set therefore holds for all eight
placements.

The PLL sits 10 um inside the core's west edge, centred in the band on a 0.048 um grid.
Its 10 um ring spans x = 2.16 to 62.16 um and y = 198.656 to 250.656 um (60 x 52 um),
which leaves 4.26 um of band below it and 4.22 um above it for the west pins.
``flow/fte_top/blockages.tcl`` cuts the rows in the ring and covers it with a placement
blockage. Routing is blocked over the PLL body on M1 to M7, and in the ring on M1 to M7
except M2, M4 and M6 on its east side, where the PLL's own nets reach its pin face. The
partitions' pins start 65 um from the west end of each pin edge, so those of ``u_stream0``
and ``u_stream4`` begin at x = 67.16 um, 5.0 um east of the ring.

The core clock mux and ``pll_clamp`` are given an exclusive fence east of the ring (x =
62.16 to 70.80 um, level with the PLL body). In the second layout the clock mux stands in
the fence at x = 69 um, but the 27 cells of ``pll_clamp`` were placed at x = 474 to 479
um, about 410 um east of the ring, because the region had no group and the legalizer never
held its members to it. ``make check-floorplan`` on the placed top of the second layout
fails its ``pll-neighbours`` item for this reason. The top's ECO moves every member that
lies outside the fence back into it (run record "Top ECO on the routed database").
``make check-floorplan`` reads the placed database, so it has not judged the ECO result.
The clamp's outputs are quasi-static, and neither layout's sign-off run reports a miss on
the PLL control pins.

The top's own cells take 13.9% of the core area beside the macros, and the core is 87.1%
full with the macros (``make check-figures`` in the run record "Top sign-off of the second
layout"). Signals route on M2 to M7 with M1 for pin access, and over the partitions on M6
and M7 only. The west edge holds the reference, scan clock, test and scan pins in the
band's gaps above and below the ring, and the east edge holds the fabric pins. No pin
sits on the north or south edge. The integration notes list the pins by edge.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Period
     - Source and reach
   * - ``core_clk``
     - 0.8889 ns
     - PLL output through ``u_core_clk_mux``, to the core band and all partitions
   * - ``fabric_clk``
     - 2.0 ns
     - Port, through ``u_fabric_clk_mux``, to the fabric logic at the east end
   * - ``ref_clk``
     - 6.5104 ns
     - Port, to the PLL only
   * - ``scan_clk``
     - 5.0 ns
     - Port, selected by both muxes while ``test_mode`` is 1

The PLL multiplies 153.6 MHz by the divider 480,000 / 65,536 = 7.32421875.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The partition has one clock port, ``clk``, which carries ``core_clk`` in the functional
mode and ``scan_clk`` in shift mode. The tree builder builds the register tree from
``BUFx12`` buffers, with clock wires estimated on M5 (``flow/lib/clock_prepare.tcl``),
where M5 has 19 ohm/um against the platform's estimate of 51. Two groups of sinks are
taken off the clock before the tree is built and joined again afterwards by
``flow/lib/clock_finish.tcl``:

- The five SRAM clock pins are hung on the nearest leaf of the register tree. On a macro
  tree of their own they would be clocked well ahead of the registers, and every SRAM
  input would need hold buffers.
- The 228 registers that a port reaches through logic get a tree of their own
  (``flow/lib/port_clock_tree.tcl``). One leaf buffer serves at most twelve registers in
  a 30 um tile, a branch buffer drives up to four leaves, a ``BUFx24`` trunk drives the
  branches, and a chain of buffers ahead of the trunk brings the port registers' mean
  arrival to the other registers' mean. The port budgets count from that mean, and
  sign-off holds every port register within 5% of the period (44.4 ps) of it.

The clock gates (``ICGx1``) sit halfway up the register tree. Once the tree is built, the
constraints are read again with propagated clocks, the scan enable is freed from case
analysis so that its net gets a buffer tree, and setup and hold are repaired at SS and FF
with a hold margin of 15 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Run record
   * - Register clock pins, insertion delay
     - 326.4 to 446.8 ps
     - 192.7 to 289.6 ps
     - Top sign-off of the second layout (``make check-figures``)
   * - SRAM clock pins, insertion delay
     - 348.5 to 367.1 ps
     - 205.1 to 221.8 ps
     - same
   * - Port registers, worst distance from the mean
     - 33.3 ps, none of 228 over 44.4 ps
     - 21.3 ps, none over
     - ECO rounds with pin access recomputed (``make signoff-stream``, variant ``base-eco``)
   * - Clock pin slew at TT
     - 39.1 ps (limit 60 ps)
     -
     - same

Before the ECO the port registers stood up to 76.6 ps from the mean at SS (run record
"Partition ECO on the routed database"). Five of them, the chains' end registers among
them, hung on the main tree, which the port tree builder does not count and sign-off
does. The partition's ECO moves them onto the port tree and shortens its delay chain (see
`ECO on the routed databases`_).

Top clock trees
~~~~~~~~~~~~~~~

``flow/fte_top/clock_tree.tcl`` builds the upper core clock tree before the tree builder
runs. In the current layout the mux output (x = 69 um) drives a trunk of five ``BUFx16f``
buffers along the band centre line (y = 224.64 um), at most 70 um apart, to the root at
x = 311.17 um, midway between the taps of columns 1 and 2. The root drives two
``BUFx12f`` halves of an H-tree at x = 158.68 and 463.67 um, and each half drives the
``BUFx12f`` taps of its two columns. A tap stands on the centre line at the mean x of its
two partitions' ``clk`` pins (82.43, 234.92, 387.42 and 539.92 um) and drives both pins
directly, so every partition sees the same insertion delay. The trunk, the halves, the
taps and the scan clock trunk are routed at double spacing and default width, because
double width broke the rectangle-only rule of M3 and M5 at vias and partition pins.

Each tap also drives two ``BUFx10`` branch buffers. The band branch carries the 364
registers of its column that drive a partition input or take a partition output through
buffers alone. The centre branch carries the other core registers nearest to that column
(97, 249, 2,599 and 384 in columns 0 to 3). The tree builder adds only the leaf trees
under these eight branches and the fabric clock tree. Its long-wire repair is off, because
it cloned a branch buffer onto the tap ahead of the delay chain.

``flow/fte_top/clock_balance.tcl`` then reads the partition's clock-pin-to-register
latency (``max_clock_tree_path`` of pin ``clk``) from its SS Liberty view, 358.5 ps for
the current layout. It delays every branch by a chain of ``BUFx2`` cells until the mean
arrival of its registers is within half a buffer of the partitions' registers, which is
the tap's arrival at the ``clk`` pins plus that latency. The chains took 8 to 11 buffers.
The registers on both sides of the partition boundary are then clocked together at SS,
where the routed top has the band registers 7 to 28 ps ahead of the partitions'
registers. At FF the partition's latency shrinks less than the chains' delay, so the band
registers run 55 to 71 ps ahead there. Hold repair covers that difference without placing
a buffer on a path into a partition.

The fabric clock has a local tree at the east end. In shift mode ``scan_clk`` clocks both
trees through their muxes and every crossing between them is timed, so the fabric tree is
delayed by 11 ``BUFx2`` cells to the core registers' mean arrival in that mode. The same
delay stands in the functional mode, where the fabric ports count from the fabric
registers' own mean. ``scan_clk`` enters at the west edge and reaches the fabric clock mux
(x = 538 um) through six ``BUFx12f`` buffers along the band. Both reset inputs pass four
``BUFx2`` cells, because in shift mode they count from the mean clock arrival and their
release missed removal at the reset synchronizers by up to 61 ps without them.

The flow's clock report of the routed top (``make flow-top-clock-report``,
``clock_final.txt``, run record "Second top layout: PLL ring, denser grid, shift-mode
balance") reads:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - SS
     - FF
   * - Partition ``clk`` pins, insertion delay
     - 330.4 to 345.3 ps
     - 221.0 to 236.6 ps
   * - Top core registers, insertion delay
     - 633.0 to 708.0 ps
     - 391.0 to 439.9 ps
   * - Band registers against the partitions' registers, columns 0 to 3
     - -16.8, -7.9, -27.5, -7.2 ps
     - -54.7, -60.5, -70.9, -55.4 ps
   * - Fabric registers, insertion delay
     - 424.9 to 447.6 ps
     - 236.7 to 251.4 ps
   * - Worst core clock pin slew
     - 114.8 ps
     - 91.4 ps
   * - Hold buffers, on paths into a partition
     - 2,504, none
     -

Sign-off holds clock pin slew to 60 ps at TT. In the second layout one band register's
clock pin missed it at 77.2 ps (run record "Top sign-off of the second layout"), because
the register hung on a branch net, a ``BUFx12f`` that drove ten leaf buffers 43 um away.
The top's ECO moves it to the nearest leaf, 4.6 um away, and sign-off of the ECO result
finds no clock pin over the limit (run 7 in the run record "ECO rounds with pin access
recomputed").

Power grids and bumps
~~~~~~~~~~~~~~~~~~~~~

Each core rail may drop 3% (21 mV at 0.7 V). The drop is shared out as 1% (7 mV) inside a
partition, from its M5 supply pins to its cells, and 2% (14 mV) in the top, from the bumps
to the partitions' pins and the top's own cells, since the two add. The PLL supply is held
to 2% (14 mV) across the PLL's pins, counting the ``VDD_PLL`` drop and the ``VSS`` rise at
the PLL together, because ``VSS`` is shared with the core.

The partition grid (``flow/fte_stream/pdn.tcl``) has the cell rails on M1 and M2 (0.018 um
wide, one rail of each net every 0.54 um) and VDD and VSS straps on M5, 0.12 um wide at a
pitch of 5.4 um for each net, which gives 27 straps of each net across the core. The M5
straps are the block's supply pins, and the top joins them from M6. A macro grid drops the
M5 straps onto the SRAMs' M4 supply pins. On the workload the partition draws 43.8 mW at
TT, about 63 mA, or 2.3 mA for each strap.

The top grid (``flow/fte_top/pdn.tcl``) is:

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Cell rails in the band
   * - M5
     - vertical
     - 0.12
     - 5.4
     - Band only, joins the rails to M6
   * - M6
     - horizontal
     - 0.288
     - 2.7
     - Crosses the partitions and joins their M5 supply pins
   * - M7
     - vertical
     - 0.544
     - 2.7
     - Whole die
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - Whole die, cut around the PLL
   * - M9
     - vertical
     - 1.6
     - 8.0
     - Aligned to the bumps, block pins of VDD and VSS

The pitch is that of one net. M6 and M7 run at 2.7 um because at 10.8 um each partition
dropped 5% of the supply through the M6 to M7 vias at its centre rows. The M6 to M7 cuts
are spaced at 0.34 x 0.08 um and the M8 to M9 cuts at 0.114 um, because pdngen's default
arrays break the via spacing rules of those layers. ``flow/fte_top/route_prepare.tcl``
removes the core grid's M5 within 1 um of each partition before detailed routing, where
a core strap in line with a partition pin left the router 27 shorts it could not clear.

The bump map (``flow/fte_top/bumps.tcl``) is a checkerboard of VDD and VSS micro-bumps at
40 um pitch with 16 um square pads, 15 columns by 11 rows, the first bump (VSS) centred at
(32.16, 24.656) um in die coordinates. Every bump of one rail has bumps of the other rail
on its four sides. The site over the PLL centre, (32.16, 224.656) um, holds two bumps 24
um apart instead: ``VDD_PLL`` at (32.16, 236.656) um over the PLL's north half and ``VSS``
at (32.16, 212.656) um over its south half. That gives 81 VDD, 84 VSS and one ``VDD_PLL``
bump. VDD and VSS straps alternate 4 um apart on M9, so each pad lands on two straps of
its own net: VDD 6 um west and 2 um east of the pad centre, VSS 2 um west and 6 um east.
The map is drawn for this die and PLL position, and the grid script stops if the floorplan
differs. On the workload the top draws 369.9 mW at TT, of which 3.5 mW on ``VDD_PLL``, so
the core rails carry about 523 mA, or 6.5 mA for each VDD bump on average.

Over the PLL the VDD slots carry five ``VDD_PLL`` straps across the body, which are the
net's block pins, and the core VDD straps stop 1 um short of it.
``flow/fte_top/pll_supply.tcl`` runs the five VSS straps across the body and on into the
core VSS straps of their slots, so the shared ground is joined in metal on M9 right above
the PLL's M8 ``VSS`` pins, and it cuts the core VDD out of the ring.

The top's drop analysis feeds each net at its bumps, with points every 3.2 um along both
straps under each pad (810 VDD, 838 VSS and 8 ``VDD_PLL`` points, written by ``make
top-power-sources``). Feeding every M9 strap would hide the lateral drop in the grid. The
partition's analysis feeds its 27 M5 straps of each net. The figures are estimates,
because the SRAM power is taken from abstract figures (see `Budgets`_) and the PLL draws
the 5 mA of its abstract.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 10 38

   * - Level
     - Net
     - Static drop
     - Limit
     - Where, run record
   * - ``fte_stream``
     - VDD
     - 0.81% (5.67 mV)
     - 1%
     - ``clkbuf_port_trunk``, ECO rounds with pin access recomputed
   * - ``fte_stream``
     - VSS
     - 0.89% (6.24 mV)
     - 1%
     - same
   * - ``fte_top``
     - VDD
     - 1.78% (12.5 mV)
     - 2%
     - ``u_stream0``, Top sign-off of the second layout
   * - ``fte_top``
     - VSS
     - 1.71% (12.0 mV)
     - 2%
     - ``u_stream3``, same
   * - ``fte_top``
     - ``VDD_PLL``
     - 0.18% (1.28 mV)
     - 2%
     - ``u_pll``, same
   * - PLL pins
     - ``VDD_PLL`` drop and ``VSS`` rise
     - 0.36% (2.55 mV)
     - 2%
     - ``make check-pll``, same

Before the ECO the partition missed its 1% at the port tree's delay chain, whose buffers
stood stacked at one spot (1.06% on VDD and 1.66% on VSS). Spread 5 um apart, they leave
the worst drop at the trunk buffer, within the limit. The top's figures are those of its
second layout, and sign-off of its ECO result read the same 1.78% on VDD (run 7 in the run
record "ECO rounds with pin access recomputed"). The two levels were analysed apart, each
with ideal supplies at its own boundary, so no figure measures the sum at one cell. Adding
the worst figures of both levels gives 2.59% for VDD and 2.60% for VSS, within the 3% of
the rail.

Scan chains and lock-up latches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the floorplan, ``flow/lib/scan_swap.tcl`` replaces every plain flop by the LVT scan
flop ``SDFHx1``, which has the same ``D``, ``CLK`` and ``QN`` pins, joins ``SE`` to
``scan_en`` and ties ``SI`` low. The reset synchronizers' flops have an asynchronous
reset, have no scan twin and stay as they are. After global placement,
``flow/lib/scan_stitch.tcl`` stitches the chains by location. It shares the flops out by x
into strips of nearly equal length, one strip a chain, and orders each strip north along
one half and south along the other. Every flop drives its chain from ``QN``, so a chain
inverts when its bit count is odd. The stitch writes its chain report to
``build/flow/reports/asap7/LEVEL/VARIANT/scan_chains.rpt``.

The partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``) of 2,685 or 2,686 of
its 10,742 flops. Every flop is on the one clock root, so no lock-up latch is needed.

The top has sixteen chains with their ports on the west edge. Each one takes a strip of
the top's 6,323 scan flops (395 or 396) and two consecutive chains of one partition, so it
holds 5,766 or 5,767 bits. Within a chain the top's flops are grouped by clock tree (core
or fabric), the two stages of a synchronizer stay together, and no chain ends on a
synchronizer's first stage. A ``DLLx1`` lock-up latch, transparent while its clock is low,
stands where a chain changes clock tree and where it enters or leaves a partition, so that
the next element's hold does not depend on the skew between the two clocks. The layout has
54 of them, three or four a chain. Each scan port has a ``BUFx2`` at its pin. At 200 MHz a
chain of 5,767 bits loads in 28.8 us.

The stitch places each latch beside the element before it and clocks it from that
element's clock net. For the 27 latches on the core tree that feed a partition's
``scan_in``, that was a band or centre leaf, which runs later than the partition's ``clk``
pin by the partition's clock latency. Such a latch opened half a period after that leaf,
and its path across the long wire to the partition's first register missed setup in the
functional mode by up to 121.3 ps at SS in the second layout (run record "Top sign-off of
the second layout"). The top's ECO therefore moves each of them beside the pin it feeds
and clocks it from that partition's ``clk`` net through a ``BUFx4`` of its own, so it opens
half a period after the partition's clock pin. On the ECO result these paths pass, and the
paths into the latches' ``D`` pins read 0.0 ps at SS, where the latches borrow time (run 7
in the run record "ECO rounds with pin access recomputed"). The latches on the fabric tree
stay where the stitch put them, since they mark crossings that the crossing list names.

In shift mode ``scan_clk`` reaches the fabric registers through the fabric tree and the
core registers through the core tree, which part at the ``scan_clk`` pin. Every crossing
between them carries the derating of both whole trees, and in the second layout 164
endpoints at the FIFO pointer synchronizers' first stages, the core registers that read
the FIFO words and a few scan hops between band columns missed hold by up to 99.1 ps at
SS. Delaying one tree only moves the miss, since paths in both directions miss by about
the same amount. The top's ECO puts delay cells in front of the failing pins instead (see
`ECO on the routed databases`_).

``make scan-sim-stream`` and ``make scan-sim-top`` shift a pattern through every chain of
the final netlists, and at the top they check that the PLL control pins stay constant.
Both passed on the second layout (run record "Top sign-off of the second layout"), and
``make scan-sim-stream`` passed on the result of the partition's first ECO round (run
record "Partition ECO on the routed database"). ``make scan-sim-top`` has not run on the
top's ECO result.

ECO on the routed databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels are finished by an ECO on the routed database, which writes flow variant
``base-eco``. Its scripts load the routed block with its extracted parasitics at SS and
FF, make their edits, repair slew, capacitance and hold, legalize the new and changed cells
with every other cell held in place, and route again (``flow/lib/eco.tcl``).

The ECO computes pin access again for every pin before its incremental global route, as
the flow's global route step does. Without that, detailed routing stopped with DRT-1231 (a
pin without an access point) in every earlier attempt, also on pins that the ECO had not
touched. Should DRT-1231 still come, the wires of the named pins' nets are destroyed and
the route runs again, up to three attempts. With pin access recomputed the router
reroutes the whole block, which takes about 30 minutes on the partition (run record "ECO
rounds with pin access recomputed").

The partition's ECO (``flow/fte_stream/eco.tcl``) runs in two rounds:

.. list-table::
   :header-rows: 1
   :widths: 10 22 44 24

   * - Round
     - Target, variant
     - Edits
     - Routing
   * - 1
     - ``make flow-stream-eco-reroute``, ``base-eco1``
     - Hangs the port registers that sit on the main tree on the nearest port leaf,
       bypasses the delay stages of the port tree that keep the worst port register
       nearest the mean, spreads the other stages 5 um apart on a line that ends at the
       trunk, repairs slew and hold
     - Every signal net routed again in full by the flow's own steps
   * - 2
     - ``make flow-stream-eco-round2``, ``base-eco``
     - The same script on the first round's result: hold and slew repaired on the
       rerouted parasitics, and a buffer halfway along every wire whose load breaks the
       slew limit on its extracted parasitics
     - Incremental, with pin access recomputed

Each bypassed stage of the delay chain saves the delay of the stage after it, since the
first stage's slow input passes on. The first round bypassed one stage of six (run record
"Partition ECO on the routed database"). Its full route moved the clock wires, so its hold
repair, judged on the parasitics of before, came out at -18.4 ps at FF, and the second
round repairs on the rerouted parasitics. The wire split is needed because
``repair_design`` judges a wire by its estimate, and it had left a 50 um detour of 29 fF at
0.334 ns against 0.32 ns at SS.

The top's ECO (``make flow-top-eco-steps``) starts from the routed second layout (variant
``base``) and reads the partition's ECO views. It runs in two rounds, each of the two
sessions below (``make flow-top-eco-round1`` and ``make flow-top-eco-round2``, which
``make signoff`` runs as two steps). The first round is finished in variant
``base-eco1``; the second starts from its routed and extracted result, where the first round's changes to clock nets (the
lock-up latches' clock buffers, the port buffers) have their real wires, repairs what is
left, changes no clock net, and is finished in ``base-eco``, which sign-off reads. With the
first round alone, the route moved the core leaves 11.7 ps later and the fabric leaves 4.0 ps
earlier than the session's estimate, and 73 shift-mode hold paths from the fabric tree into
the core tree that it had left at +8.0 ps missed by up to 9.0 ps at FF (run record "make
signoff of the reset fault RTL"). With both rounds, on the layout of the lost-packet mend,
the route took 5.4 ps of the first round's estimate and 7.6 ps of the second's 8.0 ps,
and sign-off read +0.4 ps at FF (run record "Lost-packet count at the core's first edge
in reset"); on that of the reset fault RTL it took 3.3 and 1.8 ps, and sign-off read
+6.3 ps (run record "Make signoff of the reset fault RTL with the two-round top ECO"). The two modes need different fixes and one
session reads one mode, so it runs in two sessions. The first
(``flow/fte_top/eco_guard.tcl``) reads the functional constraints. It sizes up or swaps to
a faster threshold voltage the cells on functional paths within 10 ps of failing at SS,
adding no buffer or net, and writes the swaps. The paths into the partitions' ``scan_in``
are left out, since the second session clocks their lock-up latches anew. It then writes
every net whose driver, and every register input pin, has less than 150 ps of functional
setup slack at SS.

The second session (``flow/fte_top/eco.tcl``) reads the shift-mode constraints, where
``scan_clk`` clocks both trees and every crossing between them is timed. In order, it:

- repeats the first session's swaps;
- moves the lock-up latches on the core tree ahead of the partitions' ``scan_in`` pins
  and clocks them from the partitions' own ``clk`` nets (see `Scan chains and lock-up
  latches`_);
- moves the members of the PLL-side fence that lie outside it back into it;
- puts a buffer on each of the ``ref_clk`` and ``scan_clk`` port nets in the PLL-side
  fence: ``BUFx4`` beside ``u_pll/ref_in``, and ``BUFx12f`` beside the core clock mux,
  where it drives both clock muxes so that both trees in shift mode see the same added
  delay. These nets have no driver cell, which the slew repair leaves alone, and behind
  the ``BUFx2`` driving cell of the constraints they came out at 108.7 ps against the PLL
  pin's 100 ps and 320.6 ps against 320 ps at SS (run record "make signoff of the reset
  fault RTL");
- moves a register whose clock pin slew is over 66 ps at SS on a branch net to the output
  of the nearest buffer on that net, or upsizes the driver of a leaf net;
- repairs slew and capacitance on placement estimates, with ``test_mode``, ``scan_en``
  and the PLL's ``lock`` freed from case analysis, because a moved cell's nets still carry
  their old extracted wires (the clamp's inputs came out at 1.5 ns of slew);
- puts ``BUFx2`` delay cells in front of each register pin that misses the shift-mode
  hold margin at SS or FF, and on the failing paths into each output port that misses it,
  in up to ten passes that time both corners again; a line of the timer's end-point
  report that it cannot read stops the session;
- repairs slew and capacitance once more with the guarded nets left alone, legalizes and
  routes.

The failing shift-mode pins end asynchronous crossings in the functional mode, bound at one
period with hundreds of picoseconds to spare, so a delay cell in front of the pin alone
changes no other path. A guarded pin gets none. Its failing paths get the cells in front of
their first cell input whose net is not guarded, which on a FIFO word is the read
multiplexer's input from the fabric-clocked word. The flow's general hold repair is left
out of this session, because in shift mode it added 1,873 to 1,956 hold buffers, some of
them on paths that bind the functional setup (run record "Top ECO on the routed
database"). Run 7 put in 1,188 delay cells. Runs 5 and 7 below are those of the run record
"ECO rounds with pin access recomputed".

.. list-table::
   :header-rows: 1
   :widths: 20 10 26 44

   * - Margin
     - Value
     - Setting
     - Reason
   * - Hold margin
     - 8 ps
     - ``FLOW_STREAM_ECO_HOLD_MARGIN``, ``FLOW_TOP_ECO_HOLD_MARGIN``
     - Hold is repaired at SS and FF to this much above zero, which leaves room for the
       change that routing brings to wires the session only estimates. The partition's
       second round kept all of it (+8.0 ps at FF at sign-off).
   * - Extra hold margin on paths from input ports
     - 16 ps
     - ``FLOW_TOP_ECO_PORT_HOLD_EXTRA``
     - An input port's delay is referenced to the ideal clock edge, while its register
       sees the routed tree. The route moved the fabric tree by about 14 ps at FF in run
       7, which took that much from these paths alone.
   * - Functional setup guard
     - 150 ps
     - ``FLOW_TOP_ECO_GUARD_PS``
     - Shift-mode delay cells on a path that binds the functional setup cost that setup.
       Placed unguarded, the first top ECO's hold buffers left -36.3 ps of functional
       setup at SS.
   * - Functional setup margin
     - 10 ps
     - ``FLOW_TOP_ECO_SETUP_MARGIN``
     - A path this near failing can cross zero when the ECO's route moves it, as one
       reduce-tree path did in run 5 (-0.08 ps). Run 7 swapped 34 cells for this margin.

The results below come from the own sign-off steps of the clean-checkout ``make signoff``
run of commit 89009fc (run record "Clean-checkout make signoff of 89009fc: SIGNOFF PASS at
both levels in the run's own steps"). Its databases are equal to those of the run of
2ff0278, on which ``signoff run --release`` gave the same figures (run record
"Clean-checkout make signoff of 2ff0278, and sign-off of its databases").

These are release 1.0's results. The clean-checkout run of commit 666510d, which resets
the frequency estimator's and timing interpolator's data registers (run record
"Clean-checkout make signoff of 666510d"), rebuilt the same partition and gave SIGNOFF
PASS for it, and SIGNOFF FAIL for the top on one pin over the slew limit at SS (0.3209
against 0.32 ns); its top figures otherwise pass, with hold in shift mode at FF +2.9 ps and
functional hold at FF +10.0 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Figure
     - Partition
     - Top
   * - Verdict
     - SIGNOFF PASS (the run's own step; ``--release`` on the equal databases of 2ff0278)
     - SIGNOFF PASS (the run's own step; ``--release`` on the equal databases of 2ff0278)
   * - Setup, functional, SS
     - +28.3 ps
     - 0.0 ps at the lock-up latches' ``D`` pins, where they borrow time
   * - Hold, functional, FF
     - +1.4 ps
     - +8.9 ps
   * - Hold, shift, FF
     - +1.4 ps
     - +0.4 ps
   * - Port register skew, SS
     - 31.5 ps (limit 44.4)
     - 9.5 ps ``fabric_clk`` (limit 100), 41.4 ps ``scan_clk`` (limit 250)
   * - Clock pin slew, TT
     - 41.6 ps
     - 30.7 ps
   * - IR drop
     - 0.75%
     - 1.79%

The partition's hold repair estimated +12.0 ps at FF before its incremental route and
ended at +1.4 ps, so its margin is only just enough. ``make signoff-flat-timing`` passes on
both results, with 0.0 ps of setup at SS (the lock-up latch ends) and +1.4 ps of hold at
FF.

Budgets
~~~~~~~

Readout latency
   The requirement allows 8 cycles from an accumulator read in any partition to the
   top's peak register, and the design uses 7 (see Readout path). ``make check-figures``
   counts 7 in every partition on the linked final netlists (run record "Top sign-off of
   the second layout"). The eight partitions deliver 1,024 result bits per cycle along a
   band four partitions wide. They are summed under each column first, so only 136 bits
   per column (8 x 17) travel along the band to the pair sums, and 144 bits per pair to
   the total.

Throughput
   Every partition correlates one offset per cycle, sustained across slots, so a
   search of k slots costs 128k cycles of correlation plus a fixed part for the fill,
   readout, interpolation and report. At 1.125 GHz a slot of 128 offsets takes 114 ns,
   while a burst lasts 16.7 us at 15.36 Msps. The workload run measures 1.008 cycles per
   offset at the top (runs/signoff.csv, from the run record "Top sign-off of the second
   layout").

SRAM power
   A ``fakeram_256x128`` is taken at 2.0 mW and a ``fakeram_256x64`` at 1.2 mW, added to
   their Liberty power. These are estimates from abstract models. A partition's SRAMs
   then draw 4 x 2.0 + 1.2 = 9.2 mW, and the eight partitions 73.6 mW.

Vt mix
   Flops and clock buffers are LVT. SLVT is used on paths that need it, at most 28% of
   the cells, and LVT is unrestricted. ``make check-figures`` counts 4.1% SLVT in the
   partition, 6.1% in the top and 4.2% in the whole design (run record "Top sign-off of
   the second layout").

Partition port budget
---------------------

Every partition port is registered inside the partition, and on the other side of the
boundary it is driven or taken by a band register under the partition's own column.
The path outside the partition is therefore the same short run from the band across
the pin edge in every placement. The south row is mirrored about the x axis (MX), so
its pin edge faces the band just as the north row's does, and one budget set holds for
all eight placements.

The budget gives each side 400 ps of the 888.9 ps period. Outside, that covers the band
register's clock-to-output time and the channel wire to the pin, or the wire from the
pin back to the band register and its setup time. Inside, it leaves 888.9 - 400 - 27 =
462 ps, less the setup time, for the path from an input pin to its register, and the
same for the path from an output register to its pin. Outputs must hold for 20 ps
after the clock edge, which covers the band registers' hold time. The delays count from
the mean clock arrival at the partition's registers. The band registers are clocked on
a branch delayed by the partition's own clock latency, so the same edge reaches both
sides.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Ports (``core_clk``)
     - Maximum delay
     - Minimum delay
   * - Inputs: ``rst_n``, ``smp_*``, ``ctl_*``, ``cfg_*``, ``acc_rd_*``, ``scan_in``
     - 400 ps
     - 0 ps
   * - Outputs: ``res_*``, ``sts_busy``, ``scan_out``
     - 400 ps
     - -20 ps

The inputs are driven by a ``BUFx2_ASAP7_75t_L`` and every output carries 10 fF. The
scan ports are budgeted like the others in the functional mode, since the partition
chains link through the top. In shift mode (``scan_clk``, 5.0 ns) the scan ports get
1,000 ps outside with a minimum of 0 ps, and the other ports keep the budgets above.

The hand-off chapter derives the budgets that the top's layout gives each placement. On
the hand-off of the second layout (variant ``base``) the minimum delays of the result and
scan outputs fall short of the committed minimums in some placements, so the partition's
own sign-off does not cover those paths of the top. The flat timing check (``make
check-flat-timing``) times them across both levels in the functional mode only.

Sizing parameter
----------------

``NUM_HYP`` sets the number of hypotheses, the transform outputs, the magnitude units
and the number of accumulator banks (``NUM_HYP``/2). Eight segments of 1.042 us repeat
every 960 kHz, so only 6 and 8 give distinct hypotheses at 120 kHz. The value is the one
whose partition comes nearer to the planned 27,000 cells at first synthesis, unless
neither comes near it.

The flow's synthesis (``make flow-stream-synth``, and ``make flow-size-trial`` for six
hypotheses) gave these counts:

.. list-table::
   :header-rows: 1

   * - ``NUM_HYP``
     - Cells
     - Without buffers
     - Flops
     - SRAMs
   * - 8
     - 57,400
     - 54,320
     - 10,742
     - 5
   * - 6
     - 53,955
     - 51,115
     - 10,194
     - 4

Six hypotheses save 6% of the cells, and both counts are twice the plan, because the
128-tap main and shadow delay lines and the pipeline registers of the transform hold
most of the flops. The partition and the top therefore keep ``NUM_HYP`` = 8, which keeps
the full range of -480 to +360 kHz, and the planned size is corrected to the measured
57,400 cells per partition (about 33,000 in the top, 492,000 in all). The sign-off
limit on the synthesized netlist is 1.5 times the specification's 54,000, so both
values pass it.
