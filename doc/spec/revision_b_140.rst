Revision B at 140 MHz
=====================

The sensor also reads out at 280 Mpixel/s, so a second speed grade of
revision B runs ``clk_core`` at 140 MHz (7.142 ns). It is revision B's
function, revision A1's saturation flag included, and it still takes two
pixels a cycle, a fit point every five cycles and an edge candidate every
other cycle. Every port, packet, register field, reset length and reset
release is revision B's, and so is every cycle count, for example 43,866
cycles of fit time on the workload. ``clk_link``, the scan clock and the
port budgets are unchanged. The minimum reset lengths stay those of
*Minimum reset lengths*: the four core edges that ``rst_link_n`` must
cover take 28.6 ns at 7.142 ns, within its 33.3 ns, and ``rst_core_n``'s
64 ns is counted in link edges. The grade is laid out again in revision A's
outline, with revision A's ports, pins, pin order and power grid.

Slot copies
-----------

The sweep and the pass each step a one-hot slot register, ``slot_hot``,
through the period. It selects the operands of every shared multiplier and
chooses between the first and the next term of each accumulator that adds in
a slot. The multipliers stand about 900 um from the sweep, and on revision
B's layout the fanout tree behind ``slot_hot`` took about 0.9 ns before the
first gate. At 7.142 ns that left the line-of-sight sums, the square sum and
the distance up to 0.22 ns short.

In the grade the next slot is formed once, in ``slot_next``, and a copy of
the register beside each consumer loads it in the same cycle as
``slot_hot``. Each copy therefore equals ``slot_hot`` in every cycle, and no
value or cycle changes. ``slot_hot`` itself still drives the period counter,
the last-slot and done flags, the read and write strobes and the stage
registers' gates.

.. list-table:: Copies of the slot register
   :header-rows: 1

   * - register
     - consumer
     - slots held
   * - ``u_sweep.g_operand_slot[m].operand_slot_hot``
     - operand select of multiplier ``m`` in the sweep
     - 4:0 for every ``m``
   * - ``u_sweep.g_sight[i].sight_slot_hot``
     - gate and first-term select of line-of-sight sum ``i``
     - 4:3
   * - ``u_sweep.square_slot_hot``
     - gate and first-term select of the square sum
     - 0
   * - ``u_pass.g_operand_slot[m].operand_slot_hot``
     - operand select of multiplier ``m`` in the pass
     - 2:0, 1:0 and 3:0 for ``m`` = 0, 1 and 2
   * - ``u_pass.g_projection[a].projection_slot_hot``
     - gate and first-term select of projection ``a``
     - 3 for ``a`` = 0, 0 for ``a`` = 1
   * - ``u_pass.distance_slot_hot``
     - gate and first-term select of the distance
     - 1
   * - ``u_pass.weight_slot_hot``
     - the weighting's gates, the operand select of its two multipliers and
       its done flag
     - 3:0

A copy holds only the slots that its consumer reads, from the first to the
last, and its bounds come from the same slot functions as the schedule, so
they follow the multiplier count. The table gives them for three
multipliers. The operand selects of the pass skip products 7, 9 and 10,
which are not issued there, so multiplier 1 reads slots 0 and 1 alone. The
copies hold 38 flops, so the grade has 15,193 registers against revision
B's 15,155 before scan. Each bit keeps its name in the netlist
(``u_sweep.g_sight[1].sight_slot_hot[3]``), except that a copy of a single
slot becomes a plain flop without an index (``u_sweep.square_slot_hot``).

Timing
------

The grade keeps revision B's constraints by clock and interface, with these
values in its own mode files (``arundo_revb_140_*.sdc``).

.. list-table::
   :header-rows: 1

   * - item
     - revision B
     - at 140 MHz
   * - ``clk_core`` period in functional mode
     - 8.333 ns
     - 7.142 ns
   * - data slew limit on ``clk_core``, every mode
     - 0.8 ns
     - 0.714 ns
   * - bound on crossings between the clocks, every mode
     - 8.333 ns
     - 7.142 ns
   * - bound from the reset ports, functional mode
     - 8.333 ns
     - 7.142 ns
   * - bound from the reset ports, shift and capture
     - 8.333 ns
     - 30 ns

In the test modes ``scan_mode`` takes both reset ports straight to the
registers, and the tester drives them on the 40 ns test clock. Their bound
is the test period less the quarter that the scan ports give the tester,
since one functional core period has no meaning there. On revision B's layout
these paths took up to 6.48 ns from pin to register with recovery, and 7.3 to
7.7 ns on earlier layouts.

The macros keep their early clock tap of about 0.8 ns, which now carries the
512 x 64 read path as well: without it the path would keep about 0.15 ns.
