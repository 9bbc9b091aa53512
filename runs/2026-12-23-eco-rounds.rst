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
