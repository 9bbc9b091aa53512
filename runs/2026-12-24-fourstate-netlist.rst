Four-state check on the final netlists
======================================

Run: ``tests/fourstate/run.sh`` in its new netlist mode (``FOURSTATE_NETLIST=base-eco``,
now ``make fourstate-netlist``) on the final netlists of both levels of the clean-checkout
``make signoff`` run of 89009fc (record "Clean-checkout make signoff of 89009fc"), written
from its ``6_final.odb`` databases by tests/scan/write_netlist.tcl. The same testbench as
the RTL run (tests/fourstate/fourstate_tb.sv, tests ``resets`` and ``sram``, Icarus, the
two tests side by side) drives the top netlist with the eight partition netlists, the PLL
model and the SRAM models. Cells take the ASAP7 kit's Verilog models of their RVT twins,
renamed to the netlist's flavour, with 10 ps on the outputs of flip-flops and latches so
that zero-delay clock trees cannot race (tests/fourstate/netlist_models.py).

One probe of the RTL run has no net in the flat netlist: the report FIFO's read-side
``read_valid``. The netlist mode reads it from the FIFO's read clear and its write and
read Gray pointers at the inputs of their synchronizers. That reading, run on the RTL
(``FOURSTATE_DEFINES=FOURSTATE_FIFO_POINTERS``), passed all 15 checks, as the RTL run does.

Result with every state element unknown at time 0
-------------------------------------------------

16 checks passed and 1 failed (1,417 s)::

    resets +582s: RESULT resets/r5_power_on_pll_held PASS
    resets +582s: RESULT resets/power_on_order PASS
    resets +582s: RESULT resets/fabric_reset PASS
    resets +582s: RESULT resets/core_reset PASS
    resets +582s: RESULT resets/lock_loss PASS
    resets +582s: RESULT resets/pll_pins_known PASS
    resets +582s: RESULT resets/r5_one_sided_reset_clock_stopped PASS
    sram +826s: FAIL [sram/r10_sram_two_captures] at 3547.250 ns: report word 1 mismatch
        expected 2011adf41d5a0001 frequency seq 0 slots 1 frequency 110068 angle 7514 flags 001
        seen     201Xxxxx1d5a0001 frequency seq 0 slots 1 frequency X angle 7514 flags 001
    sram +1380s: FAIL [sram/r10_sram_two_captures] at 5657.250 ns: report word 3 mismatch
        expected 201c2e54bd420001 frequency seq 0 slots 1 frequency -250284 angle -17086 flags 001
        seen     201xxxxxbd420001 frequency seq 0 slots 1 frequency x angle -17086 flags 001
    sram +1416s: RESULT sram/r5_power_on_pll_held PASS
    sram +1416s: RESULT sram/power_on_order PASS
    sram +1416s: RESULT sram/r10_sram_two_captures FAIL (6 errors)
    sram +1416s: RESULT sram/pll_pins_known PASS

Every control output (``cmd_ready``, ``rpt_valid``, the PLL pins) was known after reset
in both tests, and both timing words of the ``sram`` test matched. The six errors are the
frequency fields of the two frequency words, unknown while valid; the testbench counts a
valid word with an unknown bit as an unknown output and as a mismatch.

Cause
-----

A monitor on the frequency estimator's registers (read from the flip-flops' outputs in
the flat netlist, on the ``sram`` test to 3,560 ns and again from 5,450 to 5,670 ns) showed
the product register ``hertz_sum`` unknown after the ``SCALE`` state, which loads it with 0.
The RTL never resets ``hertz_sum``, ``hertz_factor`` or ``hertz_carry``; they are loaded
before use. In the netlist the load of ``hertz_sum[1]`` is an OAI22 whose inputs include
``hertz_factor[0]`` and the flip-flop's own output, so an unknown ``hertz_factor[0]`` (first
word) or an unknown old ``hertz_sum`` (second word, with ``hertz_factor`` already 0) makes
the four-state gate models give an unknown result where the logic gives 0 for either value.
This is pessimism of four-state gate simulation on reconvergent logic, not a dependence on
the power-up state: the netlists are proved equal to the RTL by sign-off's ``equiv``, and the
runs below start every state element from a known value and get every word right.

Where the unknown values appear depends on how synthesis shapes the logic. Three trial
syntheses of the top alone (``make flow-top-synth`` in scratch checkouts, simulated with the
final partition netlist; none committed) gave:

- the RTL as it is: the frequency of word 1 unknown, as in the final netlist (stopped after
  word 1);
- ``hertz_factor`` reset with the estimator: the fraction of timing word 0 and the
  frequency and angle of word 1 unknown;
- ``hertz_factor``, ``hertz_term``, ``hertz_sum`` and ``hertz_carry`` reset: the frequency and
  angle of word 1 unknown (the CORDIC registers, also loaded before use).

So resetting the registers that one netlist shows is not enough. A fourth trial reset
every data register of both units with their module reset: in the frequency estimator the
segment parts, the Booth multiplier registers (multiplicands, multiplier, digits,
partial and low products), the sum carries and high products, and every CORDIC and
scaling register (``above``, ``shift``, ``zero``, ``x``, ``y``, ``z``, the operands,
subtract and carry flags, ``negating``, ``z_step``, ``iteration`` and the four ``hertz_``
registers); in the timing interpolator ``partial``, ``difference``, ``denominator``,
``remainder``, ``quotient``, ``negative`` and ``edge_offset``. Its synthesized top (cell area
4,542.1 um2 against 4,471.0 um2, the same 6,345 flip-flops) with the final partition
netlist passed all 17 checks with every state element unknown at time 0 (1,407 s), and
the RTL four-state run passed all 15 on that RTL; ``make bench``, ``make coverage`` and
``make mutants`` also passed on it (``signoff run --only`` bench 17 of 17, coverage 8 of 8
at the top, mutants 2 of 2). That trial was synthesized only, without
scan, placement or routing. Making it the design is an RTL change that needs a full
``make signoff`` run; it was not made, and the committed RTL is unchanged.

Result with every state element known at time 0
-----------------------------------------------

``make fourstate-netlist-known`` runs the same check with each flip-flop, latch and clock
gate latch starting from Icarus's next ``$urandom`` bit (``FOURSTATE_INIT=random``), and
once more from the inverse of each (``random-inverted``), so that every state element
starts once at 0 and once at 1::

    random           17 passed, 0 failed (1,420 s); sram: all 4 report words match
    random-inverted  17 passed, 0 failed (1,442 s); sram: all 4 report words match
    sram: [3547.2 ns] report word 1 matches: frequency seq 0 slots 1 frequency 110068 angle 7514 flags 001
    sram: [5657.2 ns] report word 3 matches: frequency seq 0 slots 1 frequency -250284 angle -17086 flags 001

From either start the netlists give every report word that the reference model gives, and
every check passes. These runs cannot show a missing reset by an unknown value (nothing is
unknown in them); that is the unknown-start run's part, and it passes for every control
output.

Self-tests
----------

- ``make fourstate-netlist-selftest FLOW_VARIANT=base-eco``: a missing database fails the
  check, and a copy of the top netlist whose ``rpt_valid`` flip-flop loads ``1'bx`` fails
  ``r5_power_on_pll_held`` in both the unknown-start and the known-start run::

      selftest: missing_database: the check fails as expected
      selftest: unknown_rpt_valid (x): r5_power_on_pll_held fails as expected
      selftest: unknown_rpt_valid (random): r5_power_on_pll_held fails as expected
      selftest: every fault was caught

- ``make fourstate-selftest`` (the RTL mode, which CI runs): both RTL faults still caught.

What changed in the flow
------------------------

``make signoff`` now runs ``signoff-fourstate`` (``fourstate-netlist`` and
``fourstate-netlist-known`` on the ECO results) after the scan simulation in phase 4. With
the design as it is, its ``fourstate-netlist`` part fails on ``r10_sram_two_captures`` as
above, so ``make signoff`` reports that step as failed. No ``make signoff`` run with this
step has been made.
