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

Constraints
===========

The SDC of the three modes is in ``constraints/``: ``arundo_func.sdc``,
``arundo_shift.sdc`` and ``arundo_capture.sdc``. Port delays count from the
mean clock arrival at the registers once the tree is built, so the chip's
budgets at the ports are those of the block's specification (3.3 ns on the
pixel port and 7.2 ns on the link ports).

Views
=====

``make views`` writes the hand-off views of the routed block to
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``arundo.gds``
     - the layout, with the kit's cell and SRAM layouts merged in
   * - ``arundo.lef``
     - the abstract: pins, and every layer that the block uses blocked over the whole die
   * - ``arundo_slow.lib``, ``arundo_typ.lib``, ``arundo_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``arundo.v``
     - the final netlist, without fill cells
   * - ``arundo.spef``
     - the parasitics of the routed wires
   * - ``arundo.sdc``
     - the functional constraints of the routed block

The abstract and the three timing models of the signed-off layout are also
committed in ``views/`` (``make update-views`` copies them there), and
sign-off's rebuilt check holds them equal to the ones that the flow builds.

Each timing model is written in a session of its own, with only its corner
loaded, and without the block's own driving cell on the inputs, so the
chip's drivers count once. The models leave out path exceptions that use
``-through`` or ``-to``, which are the crossing bounds inside the block, so
they are slightly tighter than the block itself.
