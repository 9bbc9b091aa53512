ECO margins for the route's drift
================================

The routed ECO of each level reroutes the whole block, which moves the clock wires after the
ECO has judged its repairs on the parasitics of before. These runs measure how far that moves
the results and set the margins that cover it. The top runs start from the top's second
layout (variant ``base``) in the working build and read the partition's views of its signed
variant there; the partition trial reads the clean-checkout run's partition (runs record
"Clean-checkout make signoff").

Top: paths whose ends share no clock tree
-----------------------------------------

In shift mode ``scan_clk`` reaches the fabric registers through the fabric tree and the core
registers through the core tree, which part at the ``scan_clk`` pin. A path inside one tree
moves with it when the route moves the tree. A path from an input port (whose delay is
referenced to the ideal clock edge) or between the two trees does not, so the route's drift
falls on these paths alone.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO change
     - Delay cells
     - Func setup WC
     - Func hold BC
     - Shift hold WC
     - Shift hold BC
   * - 7 (before, b5527be)
     - 8 ps margin on every path
     - 1,188
     - 0.0
     - +4.4
     - +7.6
     - -5.7 (13 sample inputs)
   * - 8 (``base-eco8``, 8f9e306)
     - 16 ps more on paths from input ports
     - 1,423
     - 0.0
     - +4.3
     - +7.6
     - -2.9 (4 FIFO pointer crossings)
   * - 9 (``base-eco9``)
     - 20 ps more on paths whose ends share no tree
     - 2,193
     - **-12.8** (3 endpoints)
     - +4.2
     - +7.7
     - +4.2
   * - 10 (``base-eco10``)
     - as 9, with at most 120 ps of cells in front of one unguarded pin
     - 2,283
     - **-100.8** (5 endpoints, TNS -776.5)
     - +3.7
     - +6.7 (func hold WC)
     - not read

Figures are flow timing of the routed ECO result (``timing_final.summary.txt`` and
``timing_final_shift.summary.txt`` of each variant), in ps; the functional setup of 0.0 ps
is at the lock-up latches' D pins, where the latches borrow time.

Run 8 fixed the sample inputs and showed the same drift on the crossings between the trees::

    Startpoint: u_report_backend.u_report_fifo.write_gray[1]$_SDFFE_PP0P_
    Endpoint: u_report_backend.u_report_fifo.pointer_sync[1].u_write_pointer_sync.first_stage$_DFF_P_
                          444.6  444.6   clock network delay (propagated)
                          485.9  485.9   clock network delay (propagated)
                                  -2.9   slack (VIOLATED)

The ECO had left them at +8.0 ps at BC, so the drift was 10.9 ps there and 13.7 ps on the
sample inputs. Run 9 sorts every register and partition onto the core or fabric tree by
tracing each clock multiplexer's output through buffers, inverters and clock gates (6,407
found), and gives a path 20 ps more margin when its start is a port or its two ends sit on
different trees. A first trial of that rule took the clock source at the far end of the
path's pin list for its start and marked every path, 8,231 cells in one pass; the pins run
from the end back through the launching register into its clock tree, so the start is the
first register or partition on the way back. With that, shift-mode hold passed at both
corners, but seven cells in front of ``u_config_regs.window_beams[1]`` (a command FIFO word
that crosses into the core tree) cost 155 ps of its functional setup::

    Endpoint: u_config_regs.window_beams[1]$_SDFFE_PN0P_
        shift_hold_158_9151/Y ... shift_hold_163_9156/Y, shift_hold_2038_11031/Y
                                 -12.8   slack (VIOLATED)

The pin was not guarded, since it had more than the 150 ps guard of functional setup
slack, but the cells took more than that. Run 10 lets an unguarded register pin take cells
worth at most its guard less 30 ps, at 24 ps per cell at WC, and puts the rest of a path's
need upstream like a guarded pin's. That made it worse: the upstream net had been unguarded
on the functional timing before the ECO, so the same path took five cells at the pin and
six upstream::

    Endpoint: u_capture_seq.smp_data[112]$_DFF_P_
        _55105_/Y, shift_hold_563_9556/Y ... shift_hold_568_9561/Y, _55114_/Y,
        shift_hold_558_9551/Y ... shift_hold_562_9555/Y
                                -100.8   slack (VIOLATED)

The guard is a fixed list from the functional timing before the ECO, so it cannot see what
the ECO's own cells take from a path. Runs 9 and 10 are not kept: the flow keeps the rule of
run 8, which the clean-checkout run used and whose top passed flow timing in both modes
there. A rule that holds both modes needs the functional slack of every pin and net from
the first session and a budget per functional path that every cell on it draws from, or the
functional timing read again between the hold passes.

Partition: port register skew after a clean rebuild
---------------------------------------------------

The clean-checkout run's partition failed sign-off on port register skew (53.9 ps against
44.4 at SS, 8 of 226) and on hold (-2.1 ps at FF, two correlator paths). Its first ECO
round found the port registers spread wider than the limit allows on both sides, so no
count of bypassed delay stages fits::

    eco: 0 stages bypassed, slow: port registers -21.0 to +87.8 ps from the mean
    eco: 1 stages bypassed, slow: port registers -46.7 to +62.1 ps from the mean
    eco: 2 stages bypassed, slow: port registers -69.8 to +39.0 ps from the mean
    eco: bypass 1 of 6 delay stages, worst port register 62.1 ps from the mean (limit 44.4)

The full reroute moved them again, and the second round read -61.2 to +38.0 ps. The ECO now
puts BUFx2 delay cells in front of the clock pins of the port registers that stay more than
the limit less 12 ps early, in passes that time them again, and repairs hold with a 12 ps
margin instead of 8. A trial of the first round on the clean run's partition (no route,
nothing written) gave::

    eco: port skew pass 1, slow: 24 registers early, latest +38.1 ps
    eco: port skew pass 3, slow: 8 registers early, latest +38.0 ps
    eco: port skew pass 4, slow: 0 registers early, latest +38.0 ps
    eco: repaired         slow setup    34.1 ps, hold    24.6 ps
    eco: repaired         fast setup   262.8 ps, hold    12.0 ps

56 delay cells in all, on the ``smp_data_q`` and ``res_data`` port registers. The routed
round of this change was started on a copy of the clean run's partition and stopped by the
kernel's out-of-memory killer in detailed routing (22.3 GB, beside the top's two routes),
so the change has not been routed or signed off yet.

Not checked
-----------

- Runs 8 to 10 start from the working build's top, whose partition views came from a
  partition netlist synthesized on 2026-12-22, before the RTL freeze commit and the later
  flow changes (57,400 cells against 57,524 in the clean run); their figures show the ECO's
  behaviour, not the clean build's.
- No sign-off run was made on runs 8 to 10.
- The partition's skew change is a trial estimate only.
