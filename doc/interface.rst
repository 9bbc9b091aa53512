Zaruma-FTE interface
====================

Zaruma-FTE is seen from outside through one top level, ``fte_top``. You drive it with
a 64-bit command stream and a 128-bit sample bus on the fabric clock, and it answers on
a 64-bit report stream. The stream partition ``fte_stream`` is an internal block, but
its ports are listed here as well, because the partition is hardened and verified on
its own.

All multi-bit fields are little-endian: bit 0 is the least significant bit. Signed
fields are two's complement.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Description
   * - ``ref_clk``
     - in
     - own
     - PLL reference, 153.6 MHz. It reaches only ``u_pll``.
   * - ``fabric_clk``
     - in
     - own
     - Fabric clock, 500 MHz, asynchronous to the core clock.
   * - ``fabric_rst_n``
     - in
     - async
     - Fabric reset, active low. Asserted asynchronously, released through a
       synchronizer.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       synchronizer.
   * - ``smp_valid``
     - in
     - fabric
     - One sample per stream is on ``smp_data`` in this cycle.
   * - ``smp_data[127:0]``
     - in
     - fabric
     - Stream n in bits 16n+15 to 16n. I in the upper byte, Q in the lower byte, both
       signed.
   * - ``cmd_valid``
     - in
     - fabric
     - A command packet is on ``cmd_data``.
   * - ``cmd_data[63:0]``
     - in
     - fabric
     - Command packet (see `Command packets`_).
   * - ``cmd_ready``
     - out
     - fabric
     - The input stage can take a packet in this cycle. Driven from a register.
   * - ``rpt_valid``
     - out
     - fabric
     - A report word is on ``rpt_data``. Driven from a register.
   * - ``rpt_data[63:0]``
     - out
     - fabric
     - Report word (see `Report words`_). Driven from a register.
   * - ``rpt_ready``
     - in
     - fabric
     - The sequencer takes the word on offer in this cycle.
   * - ``scan_clk``
     - in
     - own
     - Scan shift clock, 200 MHz. Selected over both functional clocks while
       ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - static
     - 1 in every test mode. Selects ``scan_clk``, bypasses the reset
       synchronizers and clamps the PLL control pins.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable.
   * - ``scan_in[15:0]``
     - in
     - scan
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     - scan
     - Scan chain outputs.

A transfer takes place on a rising ``fabric_clk`` edge where valid and ready are both 1
(``smp_valid`` has no ready: a sample is taken whenever it is valid). The sample bus
carries at most one sample per stream per fabric cycle, which is about 32 times the
15.36 Msps of the air interface.

Command packets
---------------

Bits 63:60 of a packet give its opcode. Fabric packets are executed in the fabric
domain and are taken even while the core is in reset. Core packets pass through the
command FIFO into the core and are executed in the order in which they were accepted.
Unused bits should be 0 and are ignored. An unknown opcode is taken and ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Opcode
     - Name
     - Domain
     - Fields
   * - 0x0
     - ``NOP``
     - fabric
     - none
   * - 0x1
     - ``PLL_CTRL``
     - fabric
     - [23:0] divider word, [32] ``pll_enable``, [33] ``pll_reset``, [34] load
       divider
   * - 0x2
     - ``STATUS``
     - fabric
     - none. A status word is returned on the report stream.
   * - 0x8
     - ``REPLICA``
     - core
     - [31:0] sixteen replica chips, [34:32] word index w. Chip 16w+i is in bits
       2i+1 to 2i.
   * - 0x9
     - ``SCALE``
     - core
     - [2:0] magnitude scale, a right shift of 0 to 7
   * - 0xA
     - ``THRESHOLD``
     - core
     - [18:0] detection threshold
   * - 0xB
     - ``WINDOW``
     - core
     - [15:0] gap in samples between bursts, [18:16] burst count N, [21:19]
       beam of burst 0, [24:22] beam of burst 1, [27:25] beam of burst 2,
       [30:28] beam of burst 3
   * - 0xC
     - ``CAPTURE``
     - core
     - none. Captures one window with the current window settings.
   * - 0xD
     - ``SEARCH``
     - core
     - [3:0] slot mask. Searches the stored bursts of these slots.

Replica chips
   A chip holds two sign bits. Bit 0 is the sign of the I part and bit 1 the sign of
   the Q part, where 0 means +1 and 1 means -1. Chip n is multiplied, conjugated, with
   sample n of the correlation window. The replica is all zero after a core reset, so
   every chip is 1+j. The scale and the threshold are 0 after a core reset.

PLL control
   ``PLL_CTRL`` always writes ``pll_enable`` and ``pll_reset``. It writes the divider
   word only when bits 34 and 33 of the packet are 1 and the ``pll_reset`` value last
   written by ``PLL_CTRL`` is 1 as well. That value is 1 after power-on, and a restart
   pulse does not count. The divider therefore never changes while the PLL runs.
   Otherwise the divider field is ignored. The divider is an unsigned 8.16 fixed-point
   ratio: 480,000 (0x075300) gives 153.6 MHz x 7.32421875 = 1.125 GHz.

Window settings
   A count N of 1 to 4 is accepted. A ``WINDOW`` packet with a count of 0 or more
   than 4 is rejected: the settings stay as they were and the rejected-window count in
   the status word rises. After a core reset the window is one burst on beam 0 with no
   gap.

Report words
------------

Every report and status reply is one 64-bit word. Bits 63:60 give its kind. A search
returns exactly two words, a timing word and then a frequency word, in the order in
which the searches ran.

Timing word (kind 0x1):

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - kind
     - 0x1
   * - 59:56
     - sequence
     - Search number, counted from 0 after a core reset, modulo 16
   * - 55:52
     - slots
     - Slots that the search correlated
   * - 51:49
     - beam
     - Beam of the peak
   * - 48:42
     - offset
     - Offset of the peak, 0 to 127 samples
   * - 41:33
     - fraction
     - Signed interpolated fraction of an offset, in units of 1/256, -128 to 128
   * - 32:30
     - hypothesis
     - Frequency hypothesis h of the peak; its frequency is
       (h + (8 - NUM_HYP)/2 - 4) x 120 kHz
   * - 29:11
     - metric
     - Sum over the eight streams of the peak's accumulated magnitude
   * - 10:0
     - flags
     - See `Flags`_

Frequency word (kind 0x2):

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - kind
     - 0x2
   * - 59:56
     - sequence
     - As in the timing word of the same search
   * - 55:52
     - slots
     - Slots of the peak's beam that the estimate combines
   * - 51:32
     - frequency
     - Signed frequency offset in hertz
   * - 31:16
     - angle
     - Signed phase step between segments, where 32768 is pi
   * - 15:11
     - reserved
     - 0
   * - 10:0
     - flags
     - As in the timing word

Status word (kind 0xF):

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - kind
     - 0xF
   * - 59
     - lock
     - PLL lock, after its synchronizer
   * - 58
     - core in reset
     - The fabric sees the core in reset
   * - 57
     - ``pll_reset``
     - PLL reset as driven by the fabric, restart pulses included. In test mode the
       clamp holds the pin at 1 whatever this bit shows.
   * - 56
     - ``pll_enable``
     - PLL enable register
   * - 55:32
     - divider
     - PLL divider register
   * - 31:24
     - lost packets
     - Core packets lost to core resets, saturating at 255
   * - 23:8
     - lost samples
     - Sample bus words not taken while the core was in reset, saturating at 65,535
   * - 7:0
     - rejected windows
     - ``WINDOW`` packets rejected, saturating at 255; reset with the core

The fields are sampled when the ``STATUS`` leaves the input stage, which is one fabric
cycle after it is taken, or later while an earlier reply waits in the buffer. The
lost-packet and lost-sample counts are cleared by a fabric reset. The
rejected-window count is a core register, cleared by a core reset and carried to the
fabric through a synchronizer as a Gray count. It reads 0 while the fabric sees the
core in reset.

.. _Flags:

Flags
   The same eleven flag bits end the timing and the frequency word.

   ============ ======================================================================
   Bit          Meaning
   ============ ======================================================================
   0 detected   The metric is at least the threshold.
   1 saturated  An accumulator entry of the search saturated at 0xFFFF in a stream.
   2 dropped    A burst of the window that started this search was dropped or
                abandoned, so the search covers fewer slots.
   3 edge       The peak is at offset 0 or 127, so the fraction is 0.
   4 empty      No slot of the search held a stored burst. The slots, beam, offset,
                fraction, hypothesis, metric, frequency and angle fields are 0, and so
                are the detected, saturated and edge flags. The sequence number counts
                the search, and the dropped and commanded flags are set as for any
                search.
   5 commanded  The search was started by a ``SEARCH`` packet, not by a window.
   10:6         0
   ============ ======================================================================

Capture, slots and searches
---------------------------

The core keeps the last bursts in four slots of the sample memory. A window captures
N bursts of 256 samples, with the configured gap between them, into the next N slots
in turn (slot 0 follows slot 3). It starts with the first sample that the core takes
from the sample FIFO after the ``CAPTURE`` packet has been executed. Each slot has a
tag with its beam and a valid bit. The valid bit is cleared when a capture starts
writing the slot and set when the burst is complete. After a core reset the next burst
goes to slot 0. A window abandoned by a fabric reset moves the slot pointer past the
bursts that it started, and no further.

When the last sample of a window has been captured, a search of its slots is queued.
A ``SEARCH`` packet queues a search of the slots in its mask whose tags are valid. The
search queue holds two searches waiting besides the one that runs, and they run in
order.

Every search proceeds as follows:

1. Each slot of the search is correlated in slot order, one offset per cycle in every
   partition. The first slot of a beam in the search overwrites that beam's
   accumulator entries. Later slots of the same beam add to them, saturating at
   0xFFFF.
2. The beams of the search are read out in ascending order, offsets 0 to 127, and
   summed over the eight partitions. The largest hypothesis sum of all entries is the
   peak. On a tie the entry read first wins, and within an entry the lowest
   hypothesis.
3. The timing word is written when the interpolation has finished.
4. Every slot of the search whose beam is the peak's beam is correlated again at the
   peak offset. The segment sums of all these slots and all streams form the
   frequency estimate, and the frequency word is written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Sample write against correlator read
     - Both use the one sample memory port. In every four cycles the correlator reads
       in two fixed cycles and a write takes one of the other two, so a write waits at
       most one cycle. They never address the same slot, because a capture into a busy
       slot is dropped.
   * - Capture against a search or recompute on one slot
     - A slot is busy while a running search, or a window search in the queue, covers
       it, from the moment the window's last sample was captured or the search started
       until that search's frequency word is written. A capture that reaches a busy
       slot drops the whole burst and does not write it. The slot keeps its old burst
       and tag, and the window's search covers only its other slots, with the dropped
       flag set. A commanded search waits in the queue while a capture is writing one
       of its slots.
   * - Configuration written during a search
     - ``REPLICA``, ``SCALE`` and ``THRESHOLD`` wait at the head of the command FIFO
       while a search runs or is queued, and ``WINDOW`` waits while a capture runs.
       Packets behind them wait too. Each search therefore uses one replica, scale and
       threshold from start to end, and a configuration packet applies only to
       searches that start after it.
   * - Readout against correlation
     - The partition ignores a readout request while its ``sts_busy`` is 1, and no
       result follows. The top starts a readout only after every partition has
       finished correlating.
   * - Core packets while the core is in reset
     - A core packet waits in the input stage, with ``cmd_ready`` at 0, until the core
       is out of reset. Fabric packets behind it wait too. You must send the PLL
       packets and the status request first after power-on. A fabric reset clears a
       waiting packet.
   * - Core packets in the FIFO when the core enters reset
     - They are discarded and counted as lost packets. When the reset stops the core
       clock (a lost reference, or ``PLL_CTRL`` that disables the PLL or holds it in
       reset), a packet that the core read in its last cycle is counted too.
   * - Samples while the core is in reset
     - They are not taken and are counted as lost samples.
   * - Report backpressure
     - A word on offer stays on ``rpt_data`` with ``rpt_valid`` at 1 until it is taken.
       While ``rpt_ready`` is 0 the report FIFO (eight words) fills, and then the
       search in progress waits before writing its next word. Captures go on, and
       windows queue their searches until the queue is full. A status reply waits in
       its own one-word buffer. From the second fabric edge after the edge that takes
       its ``STATUS``, the reply goes out ahead of any report word that is not already
       on offer. A second ``STATUS`` waits in the input stage while the buffer holds a
       reply, and is then handled as though taken at the edge that frees the buffer.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - Effect
   * - Power-on (``fabric_rst_n`` and ``core_rst_n`` low together for four fabric
       cycles or more)
     - Everything is reset, the PLL control registers too: ``pll_reset`` 1,
       ``pll_enable`` 0, divider 0. The block takes power-on from the levels of both
       pins, synchronized to ``fabric_clk``, which must run. The PLL control registers
       are reset at the sixth rising fabric edge after both pins are low. Pins whose
       low phases overlap by less than one fabric cycle are never taken for power-on,
       so a core reset that ends as a fabric reset begins acts as the two resets alone.
   * - ``fabric_rst_n`` alone
     - The fabric registers are reset: ``cmd_ready`` and ``rpt_valid`` go to 0, a
       packet in the input stage and a report word on offer are discarded, and the
       lost counts are cleared. The PLL control registers, the core and the crossing
       FIFOs' pointers are kept, so nothing is replayed. The reset acts at the first
       rising fabric edge after the pin falls, and the transfers of that edge complete:
       a packet leaving the input stage enters the command FIFO or is executed, a
       sample enters the sample FIFO, and a report word moves to the output register,
       where it is discarded. The core abandons a window
       that is being captured: the burst in progress is dropped, and the window's
       search covers the bursts already complete, with the dropped flag set. A window
       counts as being captured from the execution of its ``CAPTURE``, also before its
       first sample, and a window abandoned then gets an empty search with the dropped
       flag set. A ``CAPTURE`` that the core executes while it already sees the fabric
       reset is not abandoned. It starts with the first sample that the core takes
       after it, as any window does. That is the first sample offered after the reset,
       unless one offered in the two fabric cycles before the cycle in which
       ``fabric_rst_n`` falls is still in the sample FIFO.
   * - ``core_rst_n`` alone, or loss of ``lock``
     - The core is reset, with its configuration, slot tags and search queue, and
       stays in reset for 18 core cycles after both inputs are high again. Within two
       fabric cycles the fabric side closes the command and sample FIFOs, empties the
       report FIFO and stops taking core packets. The core holds its FIFO pointers for
       eight core cycles before it clears them, so that the fabric has closed first.
       The PLL keeps running unless it lost lock.
   * - Loss of ``lock`` while the PLL is enabled and not held in reset by command
     - The fabric pulses ``pll_reset`` for 16 fabric cycles with the divider held, and
       again every 4,096 fabric cycles from the loss of lock, for as long as lock is
       lost. A ``PLL_CTRL`` write does not end these pulses. A pulse starts only while
       the PLL is enabled and not held in reset by command, and one due at another time
       is left out, not delayed. A ``PLL_CTRL`` that disables the PLL or holds it in
       reset ends a running pulse.

After any reset ends, the first access is served normally: a packet offered in the
first cycle in which ``cmd_ready`` is 1 is taken, and a sample offered in the first
cycle after the core has left reset is captured if a window is running. Samples are
ignored, and not counted, until the fabric logic has left reset. The first sample taken
after a fabric reset is the one offered in the cycle just before the first cycle in
which ``cmd_ready`` is 1.

Stream partition ports
----------------------

Every port is on the south edge and is registered on both sides. Every port belongs
to ``clk``, which carries ``core_clk`` in the functional mode and ``scan_clk`` in
shift mode.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Clock
   * - ``rst_n``
     - in
     - Synchronous reset, active low, already synchronized at the top
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan chains; ``scan_out`` is 0 until the chains are inserted
   * - ``smp_valid``, ``smp_addr[9:0]``, ``smp_data[15:0]``
     - in
     - One sample: slot in address bits 9:8, index within the burst in bits 7:0
   * - ``ctl_valid``, ``ctl_op[1:0]``, ``ctl_slot[1:0]``, ``ctl_beam[2:0]``,
       ``ctl_offset[6:0]``, ``ctl_clear``
     - in
     - Request (see below)
   * - ``cfg_valid``, ``cfg_addr[4:0]``, ``cfg_data[31:0]``
     - in
     - Configuration write: addresses 0 to 7 are the replica words, 8 is the scale.
       ``rst_n`` clears the replica words and the scale to 0.
   * - ``acc_rd_valid``, ``acc_rd_beam[2:0]``, ``acc_rd_offset[6:0]``
     - in
     - Accumulator readout
   * - ``res_valid``, ``res_data[16*NUM_HYP-1:0]``
     - out
     - Result
   * - ``sts_busy``
     - out
     - A correlation or recompute is queued or running

Requests:

======= ============= =====================================================================
``op``  Name          Meaning
======= ============= =====================================================================
0       correlate     Correlate ``ctl_slot`` at offsets 0 to 127 into beam ``ctl_beam``. With
                      ``ctl_clear`` at 1 the sums overwrite the entries, otherwise they add.
1       recompute     Compute the segment sums of ``ctl_slot`` at ``ctl_offset`` and hold them.
                      They stay held until the next recompute, also across correlate requests.
2       send          Put beat ``ctl_offset[1:0]`` of the held segment sums on ``res_data``.
3       none          Ignored.
======= ============= =====================================================================

Correlate and recompute requests run in order. At most four of them may be
outstanding, the running one included, and more are forbidden. Also forbidden are a
readout and a send in one cycle, a send or a configuration write while ``sts_busy`` is
1, and samples into a slot that an outstanding request reads. The top never sends
any of these. Back-to-back correlate requests keep one offset per cycle across the
slot boundary. ``sts_busy`` is 1 from the second cycle after a request has entered the
input register until its last accumulator write, or until its segment sums are held.

A readout request or a send request is answered with ``res_valid`` exactly three
cycles after the cycle in which it is on the ports. A readout returns hypothesis h of
entry (beam, offset) in ``res_data`` bits 16h+15 to 16h. The held segment sums form
a 256-bit vector in which segment m has its real part in bits 32m+15 to 32m and its
imaginary part in bits 32m+31 to 32m+16, each sign-extended to 16 bits. Beat b is
bits 16 NUM_HYP (b+1) - 1 to 16 NUM_HYP b of that vector, zero beyond bit 255.
