R40 to R54: release 1.2, spare cells and revision A1
====================================================

Release 1.2 puts spare cells into the base layers of revisions A and B, and
makes revision A1 from revision A's final database in metal and vias alone.
The RTL, the outline, the ports, the pins, the pin order and the power grid
are those of release 1.1. R40 and R41 repeat release 1.1 from a clean
checkout, R42 to R50 are the layouts with spares, R51 is revision A1, and
R52 to R54 are the release runs.

Release 1.1 from a clean checkout
---------------------------------

``make signoff`` on a clean checkout of commit ``184fd00`` rebuilt revision
A (R40) and, once its release run had failed, ``make signoff-revb`` rebuilt
revision B (R41). Both layouts came out bit for bit as R36 and R37. Each
release run ended SIGNOFF FAIL with 31 checks passed and drc failed on
TM2.c alone, which ``signoff/pending`` lists as open. A release run admits
no open item, so SIGNOFF OPEN can only come from a run without
``--release``. The project's own checks passed after both runs. The
Makefile stopped after revision A's failure, so ``make signoff`` now judges
every revision and fails at the end.

::

    FAIL  drc          3 of 4 items passed, 1448 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
    SIGNOFF FAIL arundo (not signed off): 31 passed; failed: drc; not applicable: frozen, levels
    SIGNOFF FAIL arundo_revb (not signed off): 31 passed; failed: drc; not applicable: levels, faults

Spare groups and congestion
---------------------------

The lattice is derived in *Sizes and margins*. The first groups were one
row of 48 um, which always crossed a TopMetal1 strap. With them revision A's
global route ended one place over capacity under the strap at x = 1431.6 um
in the fit engine's south box (R42), and still did so once the fit cap grew
by the spares' share to 59% (R43). Groups of two rows between the 8 um strap
bands left two such places, under the straps at 1281.6 and 1431.6 um (R44).
Bands of 12 um cleared them (R45), but in revision B they took the fit region
below its cells' area (GPL-0301, 102.3%, R46). The bands are now 12 um wide
in the south box alone, where nets run east and west past every strap, and
8 um in the east column.

Both revisions then ended one place over capacity at the same gcell
(1785.6, 756.0), the corner of the spine's upper row that release 1.1 had
already cleared by taking the pocket below it out of every region (R47, R48).
A spare group stood in that pocket, and its nets turned round the corner. The
groups now stand in the unit regions alone, which leaves 112, and both global
routes end with no congested place (R49, R50).

.. list-table::
   :header-rows: 1

   * - run
     - groups
     - global route, congested places
     - global route setup, ns
   * - R36 (release 1.1, revision A)
     - none
     - 0
     - +0.633
   * - R42, one row across the straps
     - 115
     - 1
     - +0.328
   * - R44, two rows between 8 um bands
     - 115
     - 2
     - +0.489
   * - R45, 12 um bands everywhere
     - 115
     - 0
     - +0.746
   * - R47, 12 um bands in the south box
     - 115
     - 1 (spine corner)
     - +0.563
   * - R49, revision A, groups in the regions only
     - 112
     - 0
     - +0.281
   * - R48, revision B on R47's settings
     - 115
     - 1 (spine corner)
     - -0.243
   * - R50, revision B with revision A1's patch
     - 112
     - 0
     - +0.405

Revision A1
-----------

The entry register's peak bits stand in the star unit at the south band's
west end, about 1,900 um from the star list's pin at the east edge. The
first version of the stage drove the pin from the last AND's mux, and the
pin's edge was 4.22 ns against its limit of 0.60 ns. The flag now crosses
the die through the buffers of 16 spare groups, each chosen as the one that
comes nearest the pin within a pitch and a half of the last, and no slew is
over its limit (R51). Nineteen of the 112 groups are used, so a later fix
near the star unit or along that line finds fewer spares.

::

    metal eco: 16 repeaters, groups 41 42 43 44 45 46 47 48 49 50 54 58 73 74 75 90
    metal eco: u_sl.g_256x64.u_mem/A_DIN[0] leaves net110184 for star_flag_repeat_90
    metal eco: 64 nets routed again, spare groups 40 39 24
    metal eco route: 0 violations, 0 antenna violations

The first comparison of the GDS files found 15 Activ fill shapes moved near
new vias, because the fill took every instance in the top cell, via cells
included, as a cell outline to keep away from. Via cells now stay out of the
front-end keep-outs, and revision A1's GDS equals revision A's on all 12
layers below Metal1: 181,785 placed cells, 154 cell layouts and 8,740 fill
shapes (``make REVISION=a1 own-base-layers``). Sign-off's frozen check
passed 5 of 5 and its equiv check 6 of 6 on R51 before the release run.

Release 1.1 against release 1.2
-------------------------------

Sign-off's figures of release 1.1 (R40, R41) and of the record runs on R49,
R51 and R50, with the global routes' congested places from the flow:

.. list-table::
   :header-rows: 1

   * - figure
     - A, 1.1
     - A, 1.2
     - A1
     - B, 1.1
     - B, 1.2
   * - setup slack, ns
     - +1.018 (shift reset recovery)
     - +0.687 (functional)
     - +0.683
     - +0.635 (shift reset recovery)
     - +0.970 (functional)
   * - hold slack, ns
     - +0.091
     - +0.100
     - +0.100
     - +0.096
     - +0.092
   * - final utilization
     - 60.3%
     - 61.1%
     - 61.1%
     - 64.6%
     - 64.9%
   * - cells, routed
     - 81,692
     - 84,258
     - 84,258
     - 89,325
     - 88,365
   * - power, mW
     - 54.62
     - 55.43
     - 55.44
     - 55.12
     - 56.83
   * - clock power, mW
     - 8.90
     - 9.22
     - 9.22
     - 9.20
     - 10.30
   * - congested places, global route
     - 0
     - 0
     - (not routed again)
     - 0
     - 0

The spare flops add 0.32 mW of clock power to revision A, near the 0.39 mW
that 112 flops at 3.5 uW give. Revision B's tree changed more (its
``clk_core`` insertion at the slow corner fell from 2.48 to 2.20 ns), so its
1.10 mW cannot be put on the spares alone. Revision A's setup slack fell by
0.33 ns and revision B's rose by 0.34 ns. Both are within the spread that a
change of placement gives on this block, and both revisions' worst paths are
now in functional mode.

Release runs
------------

``make signoff`` on a clean checkout of commit ``a894763`` rebuilt revision
A bit for bit as R49 (R52), then revision A1 from it (R53) and revision B
(R54). Every check of sign-off passed but drc, whose one failing item on
each level was TM2.c:

::

    SIGNOFF FAIL arundo (not signed off): 31 passed; failed: drc; not applicable: frozen, levels
    SIGNOFF FAIL arundo_reva1 (not signed off): 32 passed; failed: drc; not applicable: levels
    SIGNOFF FAIL arundo_revb (not signed off): 32 passed; failed: drc; not applicable: levels

On revision A1, frozen passed 5 of 5, equiv 6 of 6, faults 3 of 3 and
record 19 of 19. Its TM2.c item had no open row, because ``signoff/pending``
named only the other two levels, and its port clock check failed with one
driver without parasitics: the repair buffer whose net lost its only load,
the star list's bit 0, which has no route to extract. The check now sets
aside every output without a load, as it set aside the spares' open
outputs, and revision A1 has its row. Revision B's bench reached 96.8% of
lines and 94.8% of branches and caught 27 of 30 mutants and 17 of 20 in
control logic. The project's own checks passed after R52 and R54.

Revision A1's release run was repeated on commit ``d2acb5d`` in the same
checkout, where nothing was built again (R55). It ended with TM2.c alone,
now listed as open, and every own check passed, the base layers and the grid
as revision A's included:

::

    FAIL  drc          3 of 4 items passed, 1417 s
            fail rule/TM2.c: ... [open: tool: as for arundo, revision A1 keeps revision A's layers ...]
    SIGNOFF FAIL arundo_reva1 (not signed off): 32 passed; failed: drc; not applicable: levels
    base layers as revision A's: PASS

Not done or not checked
-----------------------

* The structure check finds nothing to list for the spares, so they have no
  ``[[allow]]`` entry (one that matches no finding fails).
* The fill's coupling is not extracted, and the Metal5 window margin was
  measured on release 1.0's layouts only.
