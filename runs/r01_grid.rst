R01: power grid on the top level with empty units
=================================================

The first floorplan ran on the top level while the units were still empty, in the planned core of
2060.16 x 1288.98 um with all nine macros in their rows. It settled three things in the grid and one in
the placement script.

Metal5 straps in the standard-cell grid
---------------------------------------

With Metal5 straps over the whole core, the grid builder could not join the Metal1 rails beside the
macros to the TopMetal1 straps and stopped (PDN-0179, 40 channels left on Metal1, all beside a macro or
in the west margin and the east strip). The stacked vias from Metal1 to TopMetal1 meet the Metal5 straps
of the other net there. The standard-cell grid now has Metal1 rails and TopMetal1 straps only, and
Metal5 straps lie over the flat SRAMs alone, where they cross the Metal4 supply pins. Static drop does
not need Metal5 in the core: the rails between two TopMetal1 straps 100 um apart drop under 0.1 mV.

Standing star list
------------------

The star list's own TopMetal1 straps were parallel to the core's straps and joined nothing, so the
check of the grid found the macro cut off on both nets. Without straps of its own, the core's straps
that pass over it reached VDD! and VSS!, but VDDARRAY! stayed cut off: its Metal4 pins cover only the
73 um of the macro away from its pin edge, and the VDD strap fell beside them. The strap offset is now
computed from the bounding box of those pins, so a VDD strap runs over their middle, and both nets check
connected.

Density caps and repair
-----------------------

With all five density caps in place as partial placement blockages, repair_design found no buffer it
could place (RSZ-0022). Any four of the five passed. The caps now shape global placement only and are
removed before repair, as are the unit regions added in R06.

======================== =================== ==================
Grid                     VDD                 VSS
======================== =================== ==================
Before                   star list cut off   star list cut off
Own straps removed       VDDARRAY! cut off   connected
Offset from VDDARRAY!    connected           connected
======================== =================== ==================
