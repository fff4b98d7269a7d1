Fit budget
----------

Revision A's fit time is counted from the last beat of a frame to the end
of its last pass, with every scan hit and all eight passes. With ``N``
multipliers a point costs ``ceil(15/N)`` cycles in the preparation sweep
and ``ceil(12/N)`` in a pass.

.. list-table::
   :header-rows: 1

   * - step
     - cycles at N = 4
   * - drain until the last candidate is written (cap)
     - 300
   * - preparation sweep, 1,024 x 4
     - 4,096
   * - eight passes, 8 x (1,024 x 3 + at most 450 for the solve and drain)
     - 28,176
   * - total, against 45,000 required
     - 32,572

The 12,400 cycles left over hold revision B's added latency. With three
multipliers a point costs 5 cycles in the sweep and 4 in a pass, and the
total is 41,788. Two multipliers give 8 + 6 cycles a point and 61,244
cycles, which misses.

A cut frame is swept, not fitted. The gradient rows of a beat leave 13 or
14 cycles after the beat is taken at the pixel port (*Latencies*), and
``frame_end`` comes at least 3 cycles after the frame's last beat, so that
beat reaches the edge unit at most 11 cycles after ``frame_end``. The edge
unit's ``done`` follows at most 82 cycles after it (*End of a frame*), so
``edge_done`` comes within 93 cycles. The engine then takes 2 cycles to
start program ``clear``, 13 until the program has ended and the bank sweep
starts, the sweep's 513 busy cycles and 2 cycles to raise ``result_valid``,
530 in all (the fit engine's unit bench, whose behavioural sweep lasts 512
cycles, measures 529 from ``edge_done``). The result therefore reaches the packer within 623
cycles of ``frame_end``, in revision A and revision B alike. An engine that
is still busy with an earlier frame takes up the cut frame two cycles after
that frame's result, and the same 623 cycles then count from that result.

Focal length
------------

The sweep adds the third column of ``M`` as 44-bit integers
``C_i = floor(M_i2 2^-E)``, where ``E`` is the exponent of the largest entry
of the first two columns and that entry's mantissa is below ``2^19``. So
``|M_i2|`` must stay below ``2^24`` times that entry, or ``C_i`` saturates
and the prepared lines of sight are wrong. The first two columns are
``S^-1 R^T`` applied to ``(dx/fx, dy/fy, 0)/64`` and ``(-dy/fx, dx/fy, 0)/64``
and the third to ``(-cx/fx, -cy/fy, 1)``. For a sphere seen along an axis
with the sun at 45 degrees in the image, the ratio is ``64 sqrt(2) f``, with
``f`` the larger of ``fx`` and ``fy``, so ``C_i`` overflows from
``f = 2^17.5`` (about 185,000 px), and no attitude does worse. A triaxial
body multiplies the ratio by up to its longest over its shortest semi-axis.
With ``|cx/fx|`` and ``|cy/fy|`` up to 1/2, a search over attitudes and sun
directions gives at most ``1.80 x 64 f``, a limit of 146,000 px on ``f``
times the axis ratio, so the rule of 2^17 px in *Configuration words* keeps
10% in hand. In the reference model such a sphere saturates ``C_i`` between
``fx`` of 184,000 and 186,000 px.

Queue depth
-----------

A bank retires a candidate every other cycle while a limb that stays in one
row feeds its parity a candidate every cycle. A limb of curvature radius
``R`` stays within one row for about ``2 sqrt(2R)`` pixels, which is
``sqrt(2R)`` beats, half of them on each parity. The queue therefore grows
by one entry every two beats of the run and needs ``sqrt(2R)/2`` entries.
At ``R`` = 2,048 px that is 32, the queue's depth. A straight horizon along a
row needs 256 entries a parity, so its candidates beyond the queue are
dropped and counted.

SRAM timing
-----------

At the slow corner the clock-to-``A_DOUT`` delay is 6.42 ns on the 512 x 64
macros, 5.22 ns on the 256 x 64 and 5.32 ns on the 256 x 48. The period
less 0.25 ns of uncertainty and 5% late derate on the macro leaves about
1.2 ns on the 512 x 64 for the wire and the capture flop's setup, so every
``A_DOUT`` goes straight into a flop placed at the pins.

The inputs need large hold times (``A_DIN`` 1.05 to 1.08 ns, ``A_ADDR``
0.85 ns at the slow corner), and a launching flop gives about 0.35 ns. The
macros are therefore clocked from a tap about 0.8 ns ahead of the flops.
Hold then meets at the slow corner with a margin of about 0.1 ns, the read
path gains the same 0.8 ns (2.0 ns for the wire and setup on the
512 x 64), and input setup, which is negative at the macro (about
-0.7 ns), keeps more than 4 ns. At the fast corner ``A_MEN`` hold (up to
0.67 ns) still needs delay cells.

Size
----

The plan put the block at about 31,000 cells with four multipliers, and
sign-off's size check allows 1.5 times the planned cells. The whole RTL
synthesizes to about twice the plan, so every level misses the size target
and fails that check. No function is cut to meet it. With
``FIT_MULTIPLIERS`` = 3, the count nearest the plan that still meets the fit
time (43,763 cycles for eight passes), synthesis gives 60,294 cells, 14,313
of them registers, before scan and layout.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - synthesized, each unit alone
   * - fit engine (three multipliers)
     - 10,500
     - 24,810
   * - edge unit with both queues
     - 7,000
     - about 16,700
   * - edge-list banks, four
     - 1,800
     - about 2,200
   * - gradient unit
     - 3,800
     - 5,425
   * - configuration, results and link
     - 3,800
     - about 6,060
   * - star unit
     - 2,500
     - 3,504
   * - pixel input and line buffers
     - 1,200
     - 1,049
   * - gradient rows
     - 700
     - 858

The differences come from the data that each unit must hold, not from
padding. The two edge queues hold 46-bit entries (scan, key and
perpendicular coordinate at 1/64 pixel) where the plan assumed 30 bits, the
configuration keeps a 12-word holding buffer and full staging and active
copies of every word, the crossing FIFOs are 16 x 33 bits in flops, the
star divider keeps up with one star a cycle, and the fit engine's scalar unit
runs the solve, the square roots and the reciprocals in a 20-bit floating
format. The unit figures above come from each unit's own synthesis and add
up to within 1% of the whole.

Wire corners
------------

The kit's extraction rules are nominal. Sign-off times the slow corner with
their capacitance times 1.12 and the fast corner with it times 0.88, and
takes each via's resistance from the technology LEF (20 ohm a cut on
``Via1`` to ``Via4``). The flow estimates and extracts every corner the same
way, at placement, after the clock trees, on the global routes and on the
detailed routes, and it repairs against those values. The hand-off SPEF is
given at nominal values and scaled for each corner.

Slew limits
-----------

A slow edge costs time twice, once in its own driver and again in every
gate that it drives. At the slow corner a ``nand2_1`` with a 23 fF load takes
0.18 ns after a 0.1 ns input edge, 0.39 ns after 0.64 ns and 0.53 ns after
1.26 ns. Data nets are therefore held to a tenth of their clock's functional
period.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - data slew limit
   * - ``clk_core``
     - 8.333 ns
     - 0.8 ns
   * - ``clk_core`` in revision B at 140 MHz
     - 7.142 ns
     - 0.714 ns
   * - ``clk_link``
     - 16.0 ns
     - 1.6 ns

Repair keeps 10% of each limit in hand, so that the extracted wires of the
routed layout stay within it. The test modes keep the same limits, since
they time the same nets. Clock nets are held to sign-off's clock slew limit
instead (150 ps at the typical corner).

Repair margins
--------------

Clock uncertainty (0.25 ns on ``clk_core``, 0.4 ns on ``clk_link``) and 5%
on-chip variation on cells and wires are in the constraints, and the flow's
parasitics are sign-off's corners, so setup repair works to zero slack.
Hold repair works to 0.1 ns at every end up to the global route, the margin
that the SRAMs' inputs need (see *SRAM timing*), which also covers what
detailed routing takes off. The repair on the routed layout reads the same
corners as sign-off and works to 0.05 ns, since sign-off's hold read up to
16 ps below the flow's on the layouts of release 1.0.

Spare cells
-----------

From release 1.2 on, revision A's base layers stay fixed, and a later fix
is made in metal with spare cells. The spares stand in groups on a square lattice of 150 um pitch over the unit
regions. In the open, a cell is then at most one pitch of Manhattan distance
from a group's centre (half the pitch across and half along). The rows cover
3,622,932 - 1,021,651 = 2,601,281 um2 of core beside the macros, which at
22,500 um2 a lattice point gives 115.6 groups. A point that falls on a macro
or a strip without rows moves to rows within a quarter pitch, and one farther
inside is dropped. So is a point outside the unit regions: the pocket below
the spine's east end holds no group, because a group there drew its nets
round the spine's corner, where revision A's and revision B's global routes
both ended one track over capacity. That leaves 112 groups: 36 in the fit
engine's region, 28 in the north band, 22 in the edge banks' rows, 16 in the
link strip and 10 in the south band with the star unit. Beside a macro whose
lattice point was dropped, a cell in a unit region can be up to 183 um from a
group, so the layout checks hold those within 190 um. Outside the regions,
the port buffers along the die's edge and the few repair buffers that land in
the pocket are held within 300 um.

Each group holds one small fix with a register:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area, um2
   * - ``sdfrbpq_1``, the scan flop with reset
     - 1
     - 63.5
   * - ``inv_1`` and ``buf_1``
     - 2 + 1
     - 18.1
   * - ``dlygate4sd3_1``, for hold
     - 1
     - 16.3
   * - ``nand2_1``, ``nor2_1``
     - 1 + 1
     - 14.5
   * - ``a21oi_1``, ``o21ai_1``
     - 1 + 1
     - 18.1
   * - ``mux2_1``, ``xor2_1``
     - 1 + 1
     - 32.7
   * - ``tiehi``
     - 3
     - 21.8
   * - ``antennanp``
     - 2
     - 10.9
   * - group
     - 16
     - 196.0

Sign-off holds every net to the kit's fanout limit of 8, tie nets included,
and the group's 21 inputs need three tie cells. That and the mux and XOR take
the group from the plan's 170 um2 to 196 um2, and the lattice to 21,947 um2,
1.62% of the 1,353,671 um2 of scan-inserted cells. A group is two rows of
26.4 um and stands between the 12 um bands under the TopMetal1 straps, where
the rails' via stacks leave the fewest tracks.

The spares are fixed before global placement, so they count in every
region's density cap. The fit engine's cap grows with them (from 58% to 59%
in revision A), so that its cells keep the fill for which the cap was set.
Spares are counted in the final utilization and are left out of the
scan-inserted netlist's figure and of the synthesized cell count. Each spare
flop is clocked from the clock port's net ahead of every clock gate, so it is
a leaf of its domain's tree and draws clock power, about 3.5 uW at 120 MHz
or 0.4 mW for all 112.
