R14 to R21: nets across the spine
=================================

The placement of the reworked RTL (R14) failed global routing with 5,143 congested places, 4,706 of them
vertical, where the one before had 13. The congestion lay in the west margin and over the spine from x =
300 to 1,000 um. Counted on the placed layout, 1,620 nets had pins both north and south of the spine,
against 629 before. The unit regions had not changed. The difference was in two buffer trees:

::

    tie cell:  1606 buffers, 8259 loads (RESET_B 8253), 302 nets across the spine (16 before)
    scan_en:   2805 buffers, 14352 loads (SCE), 185 nets across the spine (23 before)

The placer kept the buffering of its last timing-driven round, made while the cells stood in their unit
regions, and a tree that serves loads on both sides of the spine crosses it at every level. Placement now
keeps none of the placer's buffering. After global placement, each group of up to eight loads in a 40 um
square gets its own tie cell, and the scan enable gets one buffer north of the spine, one south and one
east of it, so that repair builds a tree on each side. The scan chains run east through the south band,
over the east end and back west through the north band, so a chain crosses the spine only where no macro
lies. The crossing nets fell to 699 and the overflow to 7 places (R15).

What was left sat where nets cross the spine. Metal5 runs east to west in this kit and the macros block
Metal1 to Metal4, so no net crosses the spine over a macro. The plan's reads of buffer A across the spine
on Metal5 go round the spine's east end. The ways through were the west margin, the east end and the two
10 um channels between the macros of each row. The channels do not line up (the line buffers are 188 um
narrower than the gradient rows), so a net through both runs between them in the 7.56 um gap between the
rows. Widening the channels drew more nets into that gap: at 50 um the gap overflowed in 42 places (R17).
The channels are now closed to routing below Metal5, and their nets go round the ends (R18).

The last places over capacity were at the corners of the spine's ends, beside a TopMetal1 strap. Three
changes cleared them. The ends of the spine have strips 20 um wide and 60 um above and below the spine
with no rows, so no cell, rail or via stack stands there. The stacks from the rails to TopMetal1 take two
cuts across instead of filling the 4 um strap. The global route follows congestion alone, and is made
again from scratch after each repair, because the incremental updates left one or two edges over where a
whole route left none (R20, R21).

Every SRAM read now goes straight into its capture flop: the ``A_DOUT`` nets are kept from repair, and a
capture flop placed more than 50 um from its pin moves in front of it before the chains are stitched. The
star list's 64 capture flops had been placed beside the star unit, 1.7 mm from the macro, which left 0.4
pF on each ``A_DOUT`` once its buffer was gone. In R21 every capture flop is within 52 um of its pin.

==== ======================================================== ========= ========= ========== ======
Run  Change                                                   Overflow  WNS slow  Hold fast  DRC
==== ======================================================== ========= ========= ========== ======
R14  flow as it stood, reworked RTL                           5,143     -1.880    0.023      -
R15  trees and chains spread by side of the spine             7         0.212     0.100      -
R16  20 um channels, two-cut rail vias, capture flops at pins 1         0.917     0.100      -
R17  spine channels 50 um wide                                42        0.820     0.100      -
R18  channels closed below Metal5                             2         0.598     0.100      -
R20  strips at the ends, route by congestion, reroute         1         0.629     0.053      0
R21  no rows in the strips                                    0         0.954     0.059      0
==== ======================================================== ========= ========= ========== ======

Overflow and slack are at global route, after repair; DRC is the detailed route's. R20 was routed with
the gate set aside, to see the router's answer. The RTL changed between R18 and R20 (scan-inserted cells
1,351,064 to 1,353,671 um2).

Tried and not kept: routability-driven placement (3 places), cell-free mouths of 20 um at the open
channels (9), a 15.12 um gap between the rows with 30 um channels (3), and routing by slack as well as
congestion (6 with the channels open). Placement still moves about 180 capture flops after global
placement, and legalization, not the placer, finds their sites. The margin is small: R18 and R19 left one
or two gcell edges over by one track, and none of the changes was judged at more than one seed.
