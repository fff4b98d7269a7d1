=============================
Arundo-RNP integration notes
=============================

These notes are for the chip team that places ``arundo``. The ports,
packets and registers are given in *Arundo-RNP interface*, and the
behaviour behind them in *Arundo-RNP specification*.

Outline and pins
================

The block is a rectangle of 2459.52 x 1546.02 um with a core of
2439.36 x 1523.34 um. The outline was sized from the first synthesis of the
whole RTL and is not yet frozen. The pixel port, ``clk_core`` and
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

The flow builds the GDS, the final netlist and DEF, and the SDC of the
routed block. The LEF abstract and the Liberty timing views of the block are
not built yet.
