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
   * - Planned size
     - 57,400 cells per partition and 32,800 in the top as synthesized (planned 27,000
       and 16,000), 40 SRAMs
   * - Partition
     - About 125 x 162 um, five SRAMs
   * - Top die
     - About 535 x 390 um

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
   cycles.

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
register. A status reply waits in its own one-word buffer and goes out before the next
report word.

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
     - Both pins low together reset the fabric logic and the PLL control registers
       (``pll_reset`` 1, ``pll_enable`` 0, divider 0). The core clock stands still
       until the PLL locks, and the core stays in reset until 18 core cycles after
       lock, so its synchronous resets act once the clock runs.
   * - ``fabric_rst_n`` alone
     - The fabric registers are reset. The PLL control registers, the FIFO pointers on
       both sides and the core keep running. The core sees the reset through a
       synchronizer and abandons a window in capture.
   * - ``core_rst_n`` alone
     - The core and the partitions are reset. The reset is released through an
       18-stage chain on the core clock: two synchronizing stages and 16 stages that
       hold the core in reset while its synchronous resets act. The fabric sees the
       core in reset through a synchronizer within two fabric cycles, then closes the
       command and sample FIFOs and empties the report FIFO. The core clears its FIFO
       pointers only after eight cycles in reset, so the fabric has closed first.
   * - Loss of ``lock``
     - Acts as a core reset. If the PLL is enabled and not held in reset by command,
       the fabric pulses ``pll_reset`` for 16 fabric cycles with the divider held, and
       again every 4,096 fabric cycles until lock returns.

In test mode every reset synchronizer passes its pin through, so scan controls the
resets, and lock is ignored.

Power-on order
--------------

The PLL must run before any core packet is sent, because a core packet waits at the
input stage while the core is in reset and blocks the packets behind it.

1. Hold ``fabric_rst_n`` and ``core_rst_n`` low together with ``fabric_clk`` and
   ``ref_clk`` running, then release both.
2. Send ``PLL_CTRL`` with the divider 480,000, ``pll_reset`` 1, ``pll_enable`` 1 and
   the load bit (0x1000_0007_0007_5300). The divider loads because ``pll_reset`` is 1
   before and after the packet.
3. Send ``PLL_CTRL`` with ``pll_reset`` 0 and ``pll_enable`` 1
   (0x1000_0001_0000_0000).
4. Send ``STATUS`` (0x2000_0000_0000_0000) until the status word shows lock (bit 59)
   and the core out of reset (bit 58 at 0). The core leaves reset 18 core cycles after
   lock.
5. Send the core packets: ``REPLICA`` words, ``SCALE``, ``THRESHOLD``, ``WINDOW``, then
   ``CAPTURE`` or ``SEARCH``.

If a core packet was sent too early, a fabric reset clears it without touching the
PLL, and you can start again at step 2.

Floorplan and clocking
----------------------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is a portrait rectangle of 1.3:1 at 56% starting utilization. Its five
SRAMs take 4 x 16.72 x 84 + 16.72 x 42 = 6,320 um2. With the planned standard-cell area
of about 5,000 um2, which includes the shadow line, the core is (6,320 + 5,000) / 0.56
= 20,200 um2, or 125 um wide and 162 um tall. The flow sizes the core from the
synthesized netlist in the same way, counting every flop at the size of its scan
replacement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - South strip, 15 um
     - Result registers and the port registers beside the pins
   * - Accumulator banks, 84 um tall
     - Two face-to-face pairs standing 15.12 um above the south edge. Bank 0 (MY, pins
       east) faces bank 1 (R0, pins west) across the west channel, bank 2 faces bank 3
       across the east channel, and the read, add and write logic of each pair sits in
       its channel.
   * - North
     - The sample SRAM flush with the north and west edges, pins east, and the
       correlator lines, adder trees, transform and magnitude logic
   * - Pins
     - Every pin on the south edge, from 65 um to the east end, on M5

A macro is either flush with the core edge or at least 14 um from it, because rows
narrower than that get no tap. In a core 125 um wide, each pair's channel is
62.5 - 2 x 16.72 = 29 um wide, and banks 1 and 2 stand back to back at the centre. The
banks reach 99 um above the south edge and the sample SRAM takes the top 42 um, which
leaves about 21 um of full-width rows between them. Narrow samples travel north,
and the 128-bit results come back south to the pins over the shortest path. The pin
edge holds 234 signal pins at ``NUM_HYP`` = 8 in about 64 um, from 65 um to the east
end of a die about 129 um wide (the core and a 2.16 um margin on each side). That is one
pin every 0.27 um, or every fifth to sixth M5 track (pitch 48 nm). The partition routes
on M1 to M5.

Top floorplan
~~~~~~~~~~~~~

The die holds two rows of four partitions. The north row is in R0 and the south row in
MX, so every partition's pin edge faces the band between the rows. Four columns of
partitions 125 um wide with three channels of 8 um take 4 x 125 + 3 x 8 = 524 um, and
two rows of 162 um with a band of 60 um take 384 um. With the edge margins the die is
about 535 x 390 um. The flow derives the die from the partition's abstract in the same
way, with channels of 4.32 to 8 um and a margin of 2.16 um at the die edge.

The PLL (40 x 32 um) sits at the west end of the band, centred in its height, with
its pin face east. Its 10 um ring free of cells makes a keep-out of 60 x 52 um, which
leaves 4 um above and below in the 60 um band. Only the PLL's own nets cross the ring,
and no signal is routed over the PLL body. ``ref_clk`` enters at the west edge and runs
around the body to the east face. The ring ends about 62 um from the die's west edge
(2.16 + 10 + 40 + 10 um). Partition pins start 65 um from the west end of each pin
edge, so no pin of ``u_stream0`` or ``u_stream4`` faces the keep-out. The top's own
pins sit on the west edge (reference and test) and the east edge (fabric clock,
resets, samples, commands and reports), within the band. The clock muxes and
``pll_clamp`` sit just outside the ring. The fabric logic sits at the east end beside
its pins, ``reduce_tree``, ``peak_tracker`` and the estimators at the band centre, and
the column stages under each column. The top routes on M1 to M7, and over the
partitions on M6 and M7 only.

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

The PLL multiplies 153.6 MHz by the divider 480,000 / 65,536 = 7.32421875. The core
clock leaves the mux on a trunk of large buffers along the band centre (M6 and M7,
double width and spacing) to the band centre, where a balanced H-tree feeds one tap per
column. Each tap drives both partitions' ``clk`` pins and the band registers of its
column. The band registers hang on a branch delayed by the partition's own
clock-pin-to-register latency, taken from its abstract at each corner, so registers on
both sides of the partition boundary are balanced. The fabric clock has a local tree at
the east end.

Budgets
~~~~~~~

Readout latency
   The requirement allows 8 cycles from an accumulator read in any partition to the
   top's peak register, and the design uses 7 (see Readout path). The eight
   partitions deliver 1,024 result bits per cycle along a band four partitions wide.
   They are summed under each column first, so only 136 bits per column (8 x 17)
   travel along the band to the pair sums, and 144 bits per pair to the total.

Throughput
   Every partition correlates one offset per cycle, sustained across slots, so a
   search of k slots costs 128k cycles of correlation plus a fixed part for the fill,
   readout, interpolation and report. At 1.125 GHz a slot of 128 offsets takes 114 ns,
   while a burst lasts 16.7 us at 15.36 Msps.

IR drop
   Each core rail may drop 3% (21 mV at 0.7 V). The drop is shared out as 1% inside a
   partition and 2% in the top, since the two add. The PLL supply is held to 2%
   (14 mV) across its pins, counting the ``VDD_PLL`` drop and the ``VSS`` rise at the
   PLL together, because ``VSS`` is shared with the core. The PLL draws 5 mA (3.5 mW).

SRAM power
   A ``fakeram_256x128`` is taken at 2.0 mW and a ``fakeram_256x64`` at 1.2 mW, added to
   their Liberty power. These are estimates from abstract models. A partition's SRAMs
   then draw 4 x 2.0 + 1.2 = 9.2 mW, and the eight partitions 73.6 mW.

Vt mix
   Flops and clock buffers are LVT. SLVT is used on paths that need it, at most 28% of
   the cells, and LVT is unrestricted.

Partition port budget
---------------------

Every partition port is registered inside the partition, and on the other side of the
boundary it is driven or taken by a band register under the partition's own column.
The path outside the partition is therefore the same short run from the band across
the pin edge in every placement. The south row is mirrored in x only (MX), so its pin
edge faces the band just as the north row's does, and one budget set holds for all
eight placements.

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
scan ports are budgeted like the others, since the partition chains link through the
top.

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
