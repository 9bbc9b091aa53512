ECO rounds with pin access recomputed
=====================================

Runs of 2026-12-23, 8 threads each: the partition's second ECO round and the top's routed
ECO, both with flow/lib/eco.tcl as of commits 886a8e5 and eaa21dc.

What stopped the incremental routes
-----------------------------------

Every incremental detailed route before these runs stopped with DRT-1231 (a pin without an
access point), also on pins that the ECO had not touched, for example::

    [ERROR DRT-1231] Pin u_accumulator.bank\[1\].word\[118\]$_DFFE_PP_/SE does not have access point

The flow's global route step runs ``pin_access`` before ``global_route``; the ECO did not,
so the router worked from the access points stored with the placement before the ECO. The
ECO now runs ``pin_access`` (with the flow's via-in-pin settings, none on this platform)
before ``global_route -end_incremental``, and, should DRT-1231 still come, destroys the
named pins' wires and routes again, up to three attempts. With access points recomputed,
every route below finished in its first attempt with 0 violations. The price: the router
then reroutes the whole block (14,000 to 15,000 violations in its first pass, as in a full
route), about 30 minutes on the partition.

Partition, second round
-----------------------

Run: ``make flow-stream-eco-round2`` (``flow-stream-eco-steps`` from variant ``base-eco1``,
the full reroute of the first round, formerly named ``base-eco``). The first round's full
reroute had moved the clock wires, so its hold repair, judged on the parasitics of before,
came out at -18.4 ps at FF (runs/2026-12-23-stream-eco.rst). The second round repairs on the
rerouted parasitics::

    eco: before           slow setup    46.0 ps, hold    -8.1 ps
    eco: before           fast setup   263.9 ps, hold   -18.4 ps
    eco: buffer halfway along _000666_ at (75.04, 54.82) for the slew at u_transform.w1_re[4]$_DFF_P_/D
    eco: repaired         slow setup    46.0 ps, hold    27.8 ps
    eco: repaired         fast setup   263.9 ps, hold     8.0 ps
    eco: 71 touched nets unrouted, 147 to route
    eco: detailed route finished in attempt 1

The one slew pin (0.334 ns against 0.32 ns at SS) sat at the end of a 50 um detour of
29 fF from an XOR2x2. ``repair_design`` judges a wire by its estimate and left it; the ECO
now puts a BUFx4 halfway along any wire whose load breaks the slew limit on the extracted
parasitics. A first run of this round without that split (kept as variant ``base-eco-r2a``)
passed hold and failed only that pin.

Flow timing of the result (variant ``base-eco``): setup +43.6 ps slow, +269.2 ps fast; hold
+27.7 ps slow, +8.0 ps fast; 0 DRC violations.

``make signoff-stream`` on it passed every check that applies except two pending rows of
the earlier misses, under which nothing failed any more (setup 0.0436 ns, hold 0.008011 ns,
power 43.81 mW, die 28,465 um2). The rows were removed and the run repeated; its verdict is
in the README and runs/signoff.csv.

Top ECO
-------

Run: ``make flow-top-eco-steps`` on the top's second layout (variant ``base``) against the
partition's ECO views, writing variant ``base-eco``. The functional and shift modes need
different fixes, and one session reads one mode, so the ECO runs in two sessions: the first
(flow/fte_top/eco_guard.tcl) reads the functional constraints, the second
(flow/fte_top/eco.tcl) the shift-mode ones.

Shift-mode hold. ``scan_clk`` reaches the fabric registers through the fabric tree and the
core registers through the core tree, which part at the ``scan_clk`` pin; with the SDC's
5% derating on both whole trees, each crossing between them missed hold by about 100 ps at
SS in either direction, so delaying one tree only moved the miss (the earlier ECO's delay
loop on the fabric leg kept no stage). The misses, listed at both corners::

    11 FIFO pointer synchronizer first stages   -90 to -104 ps SS, -60 to -68 ps FF
    96 u_capture_seq.smp_data (sample FIFO words)        -42 ps SS, -35 ps FF
    ~60 u_config_regs fields (command FIFO words)        -13 to -41 ps SS
    2 band scan hops (SI), 1 of them the functional SI hold miss   -39 ps SS

The ECO puts BUFx2 delay cells in front of each failing register pin alone, in passes that
time both corners again, so that no other path through the pin's net changes. In the
functional mode these pins end asynchronous crossings, bound at one period. Where a pin has
less than 150 ps of functional setup slack (514 pins, written by the first session), the
cells go in front of the first cell input on each failing path whose net has that much to
spare, which on a FIFO word is the read multiplexer's input from the fabric-clocked word.

Runs:

- Run 4 found no instance for any endpoint with a bus index (the report prints names plain,
  the database keeps the brackets escaped) and was stopped before routing.
- Run 5: 685 delay cells at the register pins; 43 guarded endpoints left. Routed in the
  first attempt. A sign-off run of the timing, clock and layout checks
  (build/signoff/fte_top.eco5) showed the lock-up latch paths fixed (reclocked from the
  partitions' clock nets), functional setup at -0.08 ps on one reduce-tree path that the
  full reroute had moved, shift-mode hold at -32.5 ps SS on 33 endpoints (the guarded FIFO
  words), the clock pin u_band_pipe.outbound[0].cfg_data_column[11] at 72.6 ps at TT after
  its driver was upsized, no functional hold miss, and a netlist that Yosys and the
  extraction could not read: the lock-up latches' new clock nets had their buffers' names.
- Run 6 was stopped to rename those nets.
- Run 7 adds three fixes. The first session sizes cells on functional paths within 10 ps
  of failing (sizing and Vt swaps only, the lock-up latch paths left out) and writes the
  swaps, which the second repeats; 34 cells, WC setup -119.1 ps (latch paths) to +10.8 ps
  without them. The guarded endpoints get cells upstream (1,188 cells in all; shift-mode
  hold -104.1 to +12.9 ps WC, +8.0 ps BC before routing). The register on the branch clock
  net moves to the nearest leaf, 4.6 um away (it hung on a BUFx12f that drove ten leaf
  buffers, 43 um from it).

Run 7 routed in its first attempt with 0 violations. Flow timing of the result: functional
setup 0.0 ps WC, hold +7.6 ps WC and +4.4 ps BC; shift mode hold +7.6 ps WC and -5.7 ps BC.
``make signoff-top`` on it (build/signoff/fte_top, started at 15:42) had, at this record,
passed lock, placement, size, design, structure, equiv, crossings (the delay cells in front
of the synchronizers included), parasitics, electrical, corners, grid, constrained,
exceptions, sdc, coverage, bench, gatesim, macros, power, routing, lvs, rtl, ir (1.78%) and
mutants. slack and clocks failed only on three pending rows with nothing under them
(functional setup, functional hold, clock slew; removed since) and on one miss::

    fail hold/shift/FF: -0.005744 ns (at least 0), smp_data[20] to u_sample_fifo.sample_data[20]$_DFF_P_/D; 13 of 13486 endpoints miss

The worst functional setup at SS reads 0.0 ps at the lock-up latches' D pins, where the
latches borrow time; the latch-to-``scan_in`` paths after them pass. drc, levels and goals
had not finished, so the run's verdict is not recorded here.

The 13 shift-mode misses are input paths from ``smp_data[*]`` (input delay 0 at the mean
scan clock arrival) that the ECO had left at +8.0 ps at BC on its own estimates; the full
reroute moved the fabric tree by about 14 ps. A second top round on the routed
parasitics, as the partition has, is the next step.

``make check-flat-timing FLOW_VARIANT=base-eco`` (both levels flat, each placement by its
own SPEF) passed: setup 0.0 ps at SS (24 endpoints at 0.0 ps, the lock-up latch ends),
hold +3.6 ps at FF, every loaded driver annotated.
