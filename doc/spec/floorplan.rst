Outline
-------

Utilization is the standard-cell area of the scan-inserted netlist over the
core area less the macros' area. Revision A fixes the outline at 52% and
1.6:1. The scan-inserted netlist at RTL freeze holds 1,353,671 um² of cells,
and the nine macros cover 1,021,651 um², so the core needs
1.354 / 0.52 + 1.022 = 3.625 mm². On the site grid (0.48 um across, 3.78 um
rows) that is 5,017 sites by 398 rows.

.. list-table::
   :header-rows: 1

   * - outline
     - width
     - height
     - area
   * - core
     - 2408.16 um
     - 1504.44 um
     - 3.623 mm²
   * - die
     - 2428.32 um
     - 1527.12 um
     - 3.708 mm²

This gives 52.0% and 1.601:1. The die adds 10.08 um on each side and
11.34 um at the top and bottom, which keeps the core on the site grid and
leaves room for the pins. Revision B's added cells land in the same outline,
near 56%.

Macro rows
----------

Every SRAM keeps its pin edge towards the logic that uses it.

.. list-table::
   :header-rows: 1

   * - place
     - macros
     - orientation
   * - north edge, from a 200 um west margin
     - ``u_el0``, ``u_el1`` (buffer A)
     - R0, pins south
   * - south edge, same columns
     - ``u_el2``, ``u_el3`` (buffer B)
     - MX, pins north
   * - spine, upper row, from the west margin
     - ``u_grb0``, ``u_grb1``
     - MX, pins north
   * - spine, lower row, from the west margin
     - ``u_lb0``, ``u_lb1``
     - R0, pins south
   * - east edge, middle, standing
     - ``u_sl``
     - R270, pins west

Macros in a row stand 10.08 um apart. The spine's rows are two cell rows
(7.56 um) apart, because both rows' Metal4 supply pins reach their facing
edges. The spine sits at half the core height, so the south band (pixel
input, line-buffer control, gradient unit, star unit) and the north band
(edge unit, gradient rows) are of equal height. The lower row is 376 um
shorter than the upper, and the fit engine takes the bands' east ends and
the column east of the spine. The link logic, both FIFOs, the result packer and the
configuration registers fill a 320 um strip along the east edge, west of the
standing star list. Strips reaching 30 um beyond both ends of the spine, and
60 um above and below it, hold no cell rows, so the routes that cross the
spine there do not meet pins.

Each unit is held to its region in global placement, and each region has a
density cap of 70% (the fit engine 58%, which leaves room for revision B's
weighting beside its accumulators, raised with the spare cells and revision
B's fit cells in the region, to 59% and 72%). The pocket below the upper spine row's
east end, east of the lower row, belongs to no region. Cells placed there
reached the north band only round the spine's corner, and the global route
ended one track over capacity at that corner in both revisions. Each rail's
via stack to a TopMetal1 strap also takes Metal3 and Metal5 tracks, so inside
the fit engine's region a band under every strap is held to 30% density.
Without those bands the global route ended one or two tracks over capacity
under the straps at 1229.6, 1279.6, 1329.6 and 1379.6 um. The bands are 8 um
wide in the east column and 12 um in the south box, where nets run east and
west past every strap, and where the spare cells left the 8 um bands one
track over capacity under the straps at 1281.6 and 1431.6 um. The spare
groups stand between the bands, and none in the pocket (*Sizes and margins*,
*Spare cells*).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west, at the height of the south band
     - ``clk_core``, ``rst_core_n``, ``s_pix_*``
     - Metal3
   * - east, above the star list
     - ``clk_link``, ``rst_link_n``, ``s_cfg_*``
     - Metal3
   * - east, below the star list
     - ``m_res_*``
     - Metal3
   * - south, west margin
     - ``scan_en``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - Metal4
   * - south, east strip
     - ``scan_in[7]``, ``scan_out[7]``
     - Metal4

Every signal port but the two clocks reaches the logic through a buffer
beside its pin.

Clock trees
-----------

``clk_core`` and ``clk_link`` each have their own tree, with at most eight
loads on any clock net (the kit's fanout limit). The nine SRAMs hang on an
early branch of ``clk_core``, with delay cells that set each macro 0.8 ns
ahead of the registers at the slow corner (see *SRAM timing* below). Their
``A_DOUT`` capture flops stay on the normal tree, within about 50 um of the
pins. Port budgets count from the mean clock arrival at the registers.

Reset trees
-----------

Revision B buffers each synchronized reset as a balanced tree before the
placement's first repair. Left to repair, the core reset became a chain up
to 32 buffers deep, and its last register saw the release 5.8 ns after the
``scan_mode`` bypass. The tree groups the registers by location, at most
eight to a buffer and within 600 um, and then groups the buffers the same way
level by level. The spine parts the core, so the south and the north band
each get a subtree of their own. A buffer beside the bypass drives a trunk of
buffers round the nearer end of the spine to each band's root, and every
register is the same number of buffers from the bypass. In shift and capture
the reset ports reach the registers through the same trees.

The buffers are sized for 0.15 ns of slew at every load, far inside the data
slew limit, and repair leaves them alone afterwards. With 0.3 ns, repair's
check for crosstalk that could pull a reset net low found tree nets at risk.

.. list-table:: Revision B's reset trees after the clock tree, slow corner
   :header-rows: 1

   * - reset
     - registers
     - buffers
     - buffers to each register
     - bypass to register
   * - core
     - 6,807
     - 1,007
     - 10
     - 2.20 to 2.62 ns
   * - link
     - 92
     - 19
     - 5
     - 0.92 to 1.34 ns

Power grid
----------

``VDD`` and ``VSS`` are TopMetal1 straps running north to south, 4 um wide,
one pair every 100 um, and they are the block's supply pins. The pattern
starts with a ``VSS`` strap 19.5 um into the core and puts each ``VDD`` strap
50 um east of a ``VSS`` strap, the first ``VDD`` strap over the middle of the
standing star list's array supply. Each net has 24 straps, and every cell lies
within 90 um of a strap of each net. Metal5 straps, 2 um wide at a
30 um pitch, cross the Metal4 supply pins of each SRAM that lies flat. The
standing star list's supply pins run east to west and are joined straight
from the TopMetal1 straps above them. ``VDDARRAY!`` joins ``VDD``. TopMetal2
is left to the chip.

The pitch comes from the workload's power, estimated at 100 mW, or 83 mA at
1.2 V. Each of the 24 straps of a net then carries about 3.5 mA over the
1.5 mm core height. Fed at both ends, a 4 um strap (0.021 ohm a square,
8 ohm end to end) drops 3.5 mA x 8 ohm / 8 = 3.5 mV, 0.3% of the supply,
which leaves most of the 3% limit to the chip's grid. Sign-off measured
51.3 mW on the workload at the typical corner (15.4 mW in the SRAMs) and a
static drop of 0.24% on ``VDD`` and 0.23% on ``VSS`` with the straps fed
along their length (layout run R28).

The first grid started with a ``VDD`` strap, so ``VSS`` had only 23 straps
and the west edge lay 130 um from its nearest ``VSS`` strap. The pixel port
cells there drew their ground current over 130 um of Metal1 rail, and ``VSS``
dropped 5.4 mV against 3.0 mV on ``VDD`` (0.45% and 0.25%, layout run R24),
with both worst points in the same rows at the west edge.
