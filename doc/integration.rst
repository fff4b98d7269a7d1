=============================
Arundo-RNP integration notes
=============================

These notes are for the chip team that places ``arundo``. The ports,
packets and registers are given in *Arundo-RNP interface*, and the
behaviour behind them in *Arundo-RNP specification*.

Outline and pins
================

The block is a rectangle of 2428.32 x 1527.12 um (3.708 mm²) with a core
of 2408.16 x 1504.44 um. The outline is fixed, and revision B keeps it and
its pins. The pixel port, ``clk_core`` and
``rst_core_n`` enter the west edge at the height of the south band. The
configuration and result ports, ``clk_link`` and ``rst_link_n`` use the east
edge above and below the standing star list. The scan ports are on the south
edge. Signal pins are on Metal3 (west and east) and Metal4 (south).

Power
=====

``VDD`` and ``VSS`` are on TopMetal1 vertical straps, 4 um wide at a 100 um
pitch, joined to Metal5 straps over the flat SRAMs and to the Metal1 rails.
The SRAMs' ``VDDARRAY!`` joins ``VDD``. TopMetal2 is left free for the chip.
The chip's grid must reach the block's TopMetal1 straps along their length.

Clocks and resets
=================

``clk_core`` (120 MHz) and ``clk_link`` (62.5 MHz) are asynchronous to each
other, and each has its own tree inside the block. The SRAMs are clocked from
an early tap about 0.8 ns ahead of the registers, which the block's timing
views already contain. ``rst_core_n`` must be held low for at least 64 ns and
``rst_link_n`` for at least 33.3 ns. Both are asynchronous inputs. In the test
modes ``scan_mode`` takes both reset ports straight to the registers.

The chip's clock tree is balanced against the block's insertion delays
below, measured in functional mode from each clock port to the register
clock pins on the routed layout, one corner a session, by
``make clock-report`` (``flow/clock_report.tcl``) on the flow's parasitics
of that corner. Skew is the latest arrival less the earliest. The SRAMs'
clock pins are given apart, since they are clocked early on purpose.

.. list-table:: Insertion delay and skew, ns, revision A (layout R49)
   :header-rows: 1

   * - corner
     - ``clk_core`` mean
     - earliest
     - latest
     - skew
     - SRAMs mean
     - ``clk_link`` mean
     - skew
   * - slow
     - 2.605
     - 2.496
     - 2.763
     - 0.268
     - 1.817
     - 0.734
     - 0.087
   * - typical
     - 1.643
     - 1.564
     - 1.749
     - 0.185
     - 1.147
     - 0.468
     - 0.063
   * - fast
     - 1.098
     - 1.041
     - 1.184
     - 0.143
     - 0.773
     - 0.316
     - 0.046

.. list-table:: Insertion delay and skew, ns, revision B (layout R69, release 1.4)
   :header-rows: 1

   * - corner
     - ``clk_core`` mean
     - earliest
     - latest
     - skew
     - SRAMs mean
     - ``clk_link`` mean
     - skew
   * - slow
     - 2.230
     - 2.087
     - 2.516
     - 0.430
     - 1.397
     - 0.762
     - 0.086
   * - typical
     - 1.447
     - 1.360
     - 1.618
     - 0.258
     - 0.927
     - 0.490
     - 0.072
   * - fast
     - 0.996
     - 0.935
     - 1.101
     - 0.166
     - 0.655
     - 0.335
     - 0.061

.. list-table:: Insertion delay and skew, ns, revision B at 140 MHz (layout R70, release 1.4)
   :header-rows: 1

   * - corner
     - ``clk_core`` mean
     - earliest
     - latest
     - skew
     - SRAMs mean
     - ``clk_link`` mean
     - skew
   * - slow
     - 2.220
     - 2.123
     - 2.363
     - 0.240
     - 1.417
     - 0.796
     - 0.090
   * - typical
     - 1.403
     - 1.348
     - 1.507
     - 0.159
     - 0.899
     - 0.502
     - 0.049
   * - fast
     - 0.937
     - 0.899
     - 1.011
     - 0.112
     - 0.604
     - 0.338
     - 0.029

``clk_core`` reaches 13,800 register clock pins in revision A, 109 of them
spare flops, 14,642 in revision B and 14,679 in the grade, and ``clk_link``
625 in each.
Revision A1 keeps revision A's trees, and its figures differ from revision
A's by 2 ps at most (``make REVISION=a1 clock-report``). From release 1.4 on,
revision B and the grade carry the clock gates of the edge pipeline and their
own reset trees. Revision B's ``clk_core`` tree is 0.38 ns faster than
revision A's at the slow corner and the grade's 0.01 ns faster than revision
B's, so a chip should balance to the revision that it places. The figures of
revision B and the grade at release 1.3 (layouts R50 and R62) no longer apply.

Constraints
===========

The SDC of the three modes is in ``constraints/``: ``arundo_func.sdc``,
``arundo_shift.sdc`` and ``arundo_capture.sdc``. Port delays count from the
mean clock arrival at the registers once the tree is built, so the chip's
budgets at the ports are those of the block's specification (3.3 ns on the
pixel port and 7.2 ns on the link ports).

Revision B at 140 MHz has its own three files, ``arundo_revb_140_func.sdc``,
``arundo_revb_140_shift.sdc`` and ``arundo_revb_140_capture.sdc``. They set
``clk_core`` to 7.142 ns, the core's data slew limit to 0.714 ns and the
crossing bound to 7.142 ns, and in the test modes they bound the reset ports
by 30 ns of the 40 ns test period. The port budgets are the same.

Views
=====

``make views`` writes the hand-off views of each revision's routed block,
revision A's to ``build/handoff`` and the others' to ``handoff`` in their
build folders (table under Revisions).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``arundo.gds``
     - the layout, with the kit's cell and SRAM layouts merged in, and density fill (see Fill)
   * - ``arundo.lef``
     - the abstract: pins, and every layer that the block uses blocked over the whole die
   * - ``arundo_slow.lib``, ``arundo_typ.lib``, ``arundo_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``arundo.v``
     - the final netlist, without fill cells
   * - ``arundo.spef``, ``arundo_slow.spef``, ``arundo_fast.spef``
     - the parasitics of the routed wires at the kit's nominal values, and
       with their capacitance times 1.12 and 0.88 for the slow and fast
       corners, as sign-off reads them
   * - ``arundo.sdc``
     - the functional constraints of the routed block
   * - ``arundo_scan_chains.txt``
     - the scan chains, their clocks, lengths and ports

The abstract and the three timing models of the signed-off layout are also
committed in ``views/`` (``make update-views`` copies them there), and
sign-off's rebuilt check holds them equal to the ones that the flow builds.

Each timing model is written in a session of its own, with only its corner
and that corner's parasitics loaded, and without the block's own driving cell on the inputs, so the
chip's drivers count once. The models leave out path exceptions that use
``-through`` or ``-to``, which are the crossing bounds inside the block, so
they are slightly tighter than the block itself.

Revisions
=========

Three revisions of the block and a speed grade of revision B share the
outline, the pins and the grid, so any of them fits the same place in the
chip's floorplan.

.. list-table::
   :header-rows: 1

   * - revision
     - what differs
     - RTL
     - views
     - committed abstract and timing models
   * - A
     - the signed-off design, with 112 spare groups in its base layers
     - ``rtl/``
     - ``build/handoff``
     - ``views/``
   * - A1
     - bit 0 of a star-list entry flags a saturated peak; revision A's base
       layers, changed in metal and vias alone
     - ``rtl/`` with revision A1's patches in ``eco/``
     - ``build/reva1/handoff``
     - ``views/reva1/``
   * - B
     - robust weighting in the fit engine (about 8% more logic) and revision
       A1's flag, placed and routed anew in revision A's floorplan with its own
       spares
     - ``rtl/`` with every patch in ``eco/``
     - ``build/revb/handoff``
     - ``views/revb/``
   * - B at 140 MHz
     - revision B with ``clk_core`` at 140 MHz and copies of the fit engine's
       slot register beside its consumers, placed and routed anew in revision
       A's floorplan with its own spares
     - ``rtl/`` with every patch in ``eco/``, then ``eco/revb_140/``
     - ``build/revb140/handoff``
     - ``views/revb_140/``

Revision B's netlist, and the grade's, is placed in revision A's die and
core, with the same rows, macros, pin shapes and power grid, and only the
cells, the clock trees and the routes are new. Revision A1 keeps every cell of revision A in its
place, its fill cells and the base-layer fill of its GDS, so a wafer lot
started with revision A's base layers can take revision A1's metal masks.

The views have the same file names in every folder, and the timing
libraries are named ``arundo_slow``, ``arundo_typ`` and ``arundo_fast``, so
the chip reads one revision at a time. The header line of each file names
its revision. The project's own checks hold revisions A1 and B and the grade
to revision A: the special wires and vias of the supply nets equal revision A's, and the
abstract has the same pins (names, directions, layers and shapes) and the
same outline. Revision A1's GDS also has every layer below Metal1, Cont
included, equal to revision A's shape for shape.

Spare cells
-----------

Revisions A and B and the grade carry 112 groups of spare cells on a 150 um lattice over
the unit regions, fixed before placement and kept out of every repair. A
group is two rows of 26.4 um, and its cells are named
``spare_N_ROLE``.

.. list-table::
   :header-rows: 1

   * - role
     - cell
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``, on its domain's clock ahead of the clock gates,
       with its scan input and enable on a chain
   * - ``inverter1``, ``inverter2``, ``buffer``
     - ``sg13g2_inv_1``, ``sg13g2_inv_1``, ``sg13g2_buf_1``
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
   * - ``nand``, ``nor``, ``aoi``, ``oai``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``
   * - ``mux``, ``xor``
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
   * - ``tie1`` to ``tie3``
     - ``sg13g2_tiehi``, each tying at most eight of the group's inputs
       (nets ``spare_N_high0`` to ``spare_N_high2``)
   * - ``diode1``, ``diode2``
     - ``sg13g2_antennanp``

.. list-table:: Spare groups by region
   :header-rows: 1

   * - region
     - groups
   * - fit engine
     - 36
   * - north band (edge unit and gradient rows)
     - 28
   * - edge banks (``bank0`` to ``bank3``)
     - 6, 5, 6 and 5
   * - link strip
     - 16
   * - south band (pixel side and star unit)
     - 10

The flops of groups in the link strip run on ``clk_link`` where most of the
flops around them do (3 in revision A), and the others on ``clk_core``. The
placement writes every group, region and spare cell to
``build/flow/spare_cells.txt``.

Metal-only changes
------------------

A fix of revision A is made on its final database with spare cells, wires
and vias alone. Revision A1's stage (``flow/metal_eco.tcl``, run by
``make reva1-eco``) is the example:

#. Read revision A's final database and constraints.
#. Find the nets to change by query. For revision A1 these are the outputs of
   the entry register's peak bits ``u_star_unit.sl_write_data[15:4]`` and
   the star list's pin ``A_DIN[0]``.
#. Choose the spare groups nearest the logic, lift the spares' do-not-touch
   mark while each pin moves from its tie net to its new net, and set it
   again. Revision A1 makes each quarter of the AND from a NAND, an OAI with
   both OR inputs joined and a NOR in each of three groups, joins the three
   with two muxes (a mux whose select is also its 0 input is an AND), and
   takes the flag across the die to the star list through the buffers of 16
   more groups.
#. Remove the wires of every net whose pins changed, route them
   incrementally, and run the detailed router, which keeps the other wires.
#. Extract, write the final database, and stream the GDS, whose metal fill is
   drawn again around the new routes while its base-layer fill comes out the
   same.

Sign-off's ``frozen`` check then holds the base layers, ports, pins, pin
order and outline to revision A's final layout, its ``equiv`` check proves
the netlist equal to the patched RTL's synthesis, and ``make
reva1-own-checks`` compares the GDS below Metal1.

Scan chains
===========

The scan chain file lists one chain a line, after three comment lines. For
revision A it reads:

::

    # chain  clock  flops  scan_in  scan_out
    0      clk_core   1972  scan_in[0]   scan_out[0]
    1      clk_core   1971  scan_in[1]   scan_out[1]
    ...
    6      clk_core   1971  scan_in[6]   scan_out[6]
    7      clk_link    625  scan_in[7]   scan_out[7]

The columns are the chain's number, its clock port, its length in flops and
its two ports. Chains 0 to 6 hold the ``clk_core`` flops and chain 7 the
``clk_link`` flops, so no chain crosses a clock. A chain shifts on the
rising edge of its clock with ``scan_mode`` and ``scan_en`` high and both
resets high, and the first bit shifted in at ``scan_in`` appears at
``scan_out`` after as many edges as the chain has flops. The file is written
from the layout's stitching record, with each flop's clock traced in the
final database back to its port. Since release 1.2 the chains also shift
through the spare flops (109 on ``clk_core`` and 3 on ``clk_link`` in revision
A), which every chain length above includes. Revision A1 keeps revision A's
chains. Revision B's chains and the grade's are stitched from their own
netlists, so their lengths are given in their own files (the grade's 15,305
flops are 2,097 or 2,098 a core chain and 625 on the link chain).

Scan protocol
-------------

The tester drives both clock ports at 25 MHz (40 ns) in the test modes and
holds ``scan_mode`` high throughout, which takes the resets straight from
their ports and holds the SRAMs disabled. A pattern is shifted in with ``scan_en`` high, which selects every
flop's scan input and opens every clock gate. ``scan_en`` is then lowered,
one capture edge is given on each clock, and ``scan_en`` is raised again for
the shift out.

``scan_en`` is timed in the capture mode against the test clock, with a
quarter of the period (10 ns) left to the tester on the input and the block's
tree inside the rest. ``make scan-enable-timing`` measures it apart, one
corner a session, on the flow's parasitics of each corner
(``revb-scan-enable-timing`` and ``revb140-scan-enable-timing`` for revision
B and the grade, whose rows come from run R98 on their release layouts).

.. list-table:: ``scan_en`` in capture mode
   :header-rows: 1

   * - revision
     - test enable pins
     - setup slack, slow
     - hold slack, fast
   * - A (layout R49)
     - 14,635
     - +21.6 ns
     - +0.572 ns
   * - A1 (layout R51)
     - 14,635
     - +21.6 ns
     - +0.573 ns
   * - B (layout R69)
     - 15,518
     - +21.1 ns
     - +0.356 ns
   * - B at 140 MHz (layout R70)
     - 15,556
     - +21.3 ns
     - +0.403 ns

``scan_in`` and ``scan_out`` have the
same quarter-period budgets, and the chip should give ``scan_en`` no longer a
path than the scan data pins to the block's south edge.

Fill
====

The GDS of either revision carries filler cells in every gap of the rows
and density fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, drawn
on the kit's fill datatype (22) in the block's top cell. ``make gds`` first
merges the layout into ``unfilled.gds``, and ``flow/fill_gds.py`` then adds
the fill to ``final.gds`` in about two minutes. No fill is drawn over the
SRAMs, and Activ and GatPoly fill also stay out of every cell outline, so
they lie only in the macros' halos and the margin of the die. The via cells
of the routes are not taken as cell outlines, so a change in metal leaves the
Activ and GatPoly fill as it was, and revision A1's base-layer fill equals
revision A's. TopMetal2 is
left free for the chip, as it is in the block.

The fill is the free room of each layer cut into squares, kept from every
wire, pin, via and strap at the spacings of the kit's fill rules:

.. list-table::
   :header-rows: 1

   * - layer
     - squares
     - space between them
     - space to drawn shapes
   * - Activ
     - 1.0 to 4.8 um
     - 0.6 um
     - 0.42 um to Activ, 1.1 um to cells, GatPoly and Cont, 1.0 um to NWell
   * - GatPoly
     - 0.8 to 4.8 um
     - 1.0 um
     - 1.1 um, and 0.8 um to the Activ fill
   * - Metal1 to Metal5
     - 1.0 to 4.95 um
     - 0.45 um
     - 0.42 um, and 1.0 um to the macros and the die's edge
   * - TopMetal1
     - 5 to 10 um
     - 3.05 um
     - 3.0 um, and 4.9 um to the macros and the die's edge

Each layer is cut by a second mesh half a pitch over the room that the
first one left. A piece cut from a slanted edge can be narrower than its
width or closer than its space across a corner, so every piece that a
width or space check finds is dropped (about 5% of the Metal2 pieces). The
kit's own filler patterns are sparser (3.5 um metal squares 1.5 um apart)
and left Metal2, Metal3 and Metal5 under their 35% minimum, because the
SRAMs take 28% of the die and the room between the wires is narrow.

The density over the die, before and after fill, on layouts R49 (revision A),
R51 (revision A1) and R50 (revision B):

.. list-table::
   :header-rows: 1

   * - layer
     - rule, min to max
     - revision A
     - revision A1
     - revision B
   * - Activ
     - 35 to 55%
     - 34.7 to 38.3%
     - 34.7 to 38.3%
     - 35.1 to 38.7%
   * - GatPoly
     - at least 15%
     - 20.2 to 20.2%
     - 20.2 to 20.2%
     - 19.7 to 19.8%
   * - Metal1
     - 35 to 60%
     - 31.2 to 46.6%
     - 31.2 to 46.6%
     - 32.0 to 46.1%
   * - Metal2
     - 35 to 60%
     - 16.9 to 43.4%
     - 16.9 to 43.4%
     - 17.0 to 42.9%
   * - Metal3
     - 35 to 60%
     - 23.4 to 39.6%
     - 23.4 to 39.6%
     - 23.5 to 39.2%
   * - Metal4
     - 35 to 60%
     - 20.7 to 49.6%
     - 20.7 to 49.6%
     - 20.8 to 49.4%
   * - Metal5
     - 35 to 60%
     - 13.4 to 41.4%
     - 13.4 to 41.4%
     - 13.7 to 40.9%
   * - TopMetal1
     - 25 to 70%
     - 7.8 to 38.2%
     - 7.8 to 38.2%
     - 7.8 to 38.2%
   * - TopMetal2
     - 25 to 70%
     - 0%
     - 0%
     - 0%

The kit's density rules hold the global figures above, and Activ between 25%
and 65% and Metal1 to Metal5 between 25% and 75% in every window of 800 x 800
um, stepped by 400 um. Sign-off runs them on each level's filled GDS in a
density run of its own beside the release run, and a broken density rule
other than TM2.c fails the block's sign-off. In the density runs of release
1.4 (R90, R92, R94 and R96 in ``runs/runs.csv``), the filled GDS of
revision A, revision A1, revision B and the grade each passed every density
rule of the kit but TM2.c. On the earlier layouts that the fill was first drawn
on, the thinnest window was Metal5 at 25.3% on revision A (25% minimum,
window 800 to 1600 um by 0 to 800 um, over two of the large SRAMs), so a
change of the routes there can bring it to its limit. The density rules take
about 10 minutes.

Left to the chip:

* TopMetal2. TM2.c asks for 25% TopMetal2 over the whole chip, and it is
  the chip's rule. The block draws no TopMetal2 at all, so that the chip can
  route over it, and its coverage is 0% of its 2428.32 x 1527.12 um
  (3.708 mm²). The chip's TopMetal2 routes and fill must bring the layer to
  its minimum over the block, at least 0.927 mm² of TopMetal2 there. At
  block level TM2.c is open in each density run, and every other density
  rule must pass on the block's filled GDS, as it does on each level's.
* The fill's capacitance. The fill is in the GDS only, so the block's
  SPEF and timing models leave it out. In the router's extraction, fill
  in the database (its own density fill, Metal1 to TopMetal1) raised the
  total wire capacitance by 2.0% on release 1.0's layout and took 0.020 ns
  off the worst setup slack of R36 (+1.101 to +1.081 ns) and 0.019 ns off
  R37's (+1.025 to +1.006 ns), on the flow's corner parasitics. Hold
  changed by under 0.003 ns.
