R69 to R96: release 1.4, the block's sign-off scope and the power recovery of revision B and the grade
======================================================================================================

This record opens with the measurement that every fix below answers, then gives each fix with its
figures before and after, the final layouts of revision B (R69) and the grade (R70), and the release
runs. The flow's figures come from the stage reports of ``build/revb`` and ``build/revb140``; the
sign-off figures from the runs named beside them.

Where the power went
--------------------

Sign-off's power on the workload at the typical corner, split by ``flow/power_table.py`` by kind, by
unit and by register group, over the whole workload and two windows of it (frame 1's stream with the
fit engine idle, and frame 1's fit with no pixel arriving). The tables are
``runs/power_revb_before.rst`` and ``runs/power_revb_140_before.rst`` on the released layouts R50 and
R62, and ``runs/power_revb_after.rst`` and ``runs/power_revb_140_after.rst`` on R69 and R70.

==========================  ==========  ==========  ==========  ==========
figure, mW                  B, R50      B, R69      grade, R62  grade, R70
==========================  ==========  ==========  ==========  ==========
workload                    56.83       45.86       64.93       53.89
frame 1's stream            59.16       46.60       67.69       54.73
frame 1's fit               40.64       40.58       46.93       47.60
registers                   23.53       16.08       27.35       18.79
clock network               10.30       8.38        10.94       10.24
logic                       7.59        5.99        8.67        6.88
macros                      15.41       15.41       17.98       17.98
``u_edge_unit``             13.64       4.53        15.78       5.30
clock tree of clk_core      9.66        7.78        10.35       9.56
workload energy, uJ         519.5       419.3       508.7       422.3
target, mW                  51.1        51.1        58.4        58.4
==========================  ==========  ==========  ==========  ==========

Revision B recovers 19.3% of its workload power and the grade 17.0%, both past the 10% asked and
below their targets. The workload's span is 9141.9 us at 120 MHz and 7835.3 us at 140 MHz, so the
energy falls by the same shares. The fit window moved little (revision B -0.06 mW, the grade
+0.67 mW): the fit engine and its clock are not held, and the grade's fit-window clock tree rose from
12.07 to 12.97 mW with the relaid tree. No fix below was aimed at the fit window.

The edge unit was a quarter of the total: its queue entries' arrival bus moved the open master latches
of every entry (2.52 mW) and its two offset dividers loaded all 244 of their flops on every beat
(3.6 mW), though a candidate comes on one beat in a few thousand. The fit engine drew 1.6 mW over the
whole workload, so its operands were left alone and the grade's slot copies were not touched.

Fix 1: the edge pipeline held between maxima
--------------------------------------------

``eco/revision_b_power.patch`` (``eco/README.rst``, *Revision B's power patch*). Each divider step,
the terms, the result, the products, the coordinates and each queue arrival load through a clock gate
of their own, opened by the candidate or valid bit that reaches them. Made for the edge unit's
13.64 mW. The experiments R67 and R68 gave 45.82 and 53.46 mW; the final layouts give 45.86 and
53.89 mW, and the edge unit fell from 13.64 to 4.53 mW (B) and from 15.78 to 5.30 mW (grade).

The first form of the step assertion took ``$past`` of the step's combinational remainder and failed
in the saturation run of sign-off's bench at 82.768 us. A trace of both offset units' stages around
that time (the bench rebuilt by Verilator with a monitor bound beside it) showed every stage holding
the value that an ungated register would hold, while ``$past`` read the value after the edge wherever
two stages loaded on consecutive edges. The check now recomputes the step from ``$past`` of the previous
stage's registers. With it, all six runs of the bench pass in Verilator with every held assertion on,
and ``make revb-held-fail`` shows the check failing on a copy whose third step's gate stays shut.

The first layouts of the patch had the divider stages and the two parities' arrival registers as
unpacked arrays, each element loaded on a clock of its own. Sign-off's comparison of the final
netlist with the RTL stopped on them in revision B's first release run of 1.4: its reading of the RTL
took each array for a memory with several write clocks and left it unmapped (``$mem_v2``). The arrays
are packed now, the reading ends with only the star unit's memories, as in release 1.3, and both
layouts were made again from the packed RTL (R69 and R70 here). The first layouts had 46.05 and 54.15 mW,
setup +0.625 and +0.402 ns and hold +0.093 and +0.103 ns in sign-off's record runs.

The held registers hold other values than revision B's released RTL between points, so no
register-by-register equivalence with that RTL was attempted. The patch changes ``edge_offset.sv`` and
``edge_unit.sv`` alone; every other file of revision B's RTL is the released one. ``make
revb-outputs`` compares every output of the patched RTL and of the final netlist with the released
RTL on every cycle, in six runs of the bench, and sign-off's ``rtl`` check proves the final netlist
equal to the patched RTL.

Fix 2: balanced reset trees
---------------------------

``flow/reset_tree.tcl``, through revision B's stage wrapper. Repair had buffered the core reset as a
chain up to 32 buffers deep, and the grade's worst end was the functional reset recovery at
+0.206 ns (R62). Each reset now runs through a tree built before the placement's first repair:
1,004 buffers in six levels and four trunk stages for the core reset of revision B (6,807
registers), 1,010 in six levels and three trunk stages for the grade's (6,845), and 19 for each link
reset (92 registers). In a trial on revision B's
RTL before fix 1, the core reset's skew at the registers after the clock tree was 0.42 ns (4.98 ns
before) and its recovery slack +4.461 ns (+1.371 ns). On the final layouts the worst recovery in the
flow's report is +4.64 ns (B) and +3.76 ns (grade), and the grade's worst end is no longer a reset.

The trunk that takes a reset round the spine's end first turned wherever the router liked between two
stages, and in one run crossed the 7 um gap between the spine's rows, where that gcell ended a track
over capacity. A stage within half a span of a corner of its route now stands on the corner.

A weakness stays. The router's check of nets ahead of reset pins (*tools/README.rst*) reports trunk
nets of the trees, each several hundred um long, as nets that switching neighbours could move by 0.63
to 0.71 of the supply: on the final layouts revision B's ``u_core_reset_tree_trunk_south_2_net`` (0.63)
and the grade's ``u_link_reset_tree_trunk_south_1_net`` (0.66), and at placement up to four trunk nets of
revision B. The trees were sized for 0.15 ns of slew to avoid that report; after sizing, the worst tree
slew at placement was 0.212 ns in revision B and 0.196 ns in the grade, and the trunks' drivers are 8x
and 16x buffers. Sign-off has no such check. An extra trunk stage or wider spacing for the trunk nets
is the cure. It was not applied, because it needs both layouts and their records again, and release
1.4's runs were already under way.

Fix 3: global-route reserves
----------------------------

With fixes 1 and 2, revision A's reserves left revision B one to three gcells a track over capacity at
the global route, east-west between the line buffers and the fit engine (x 1100 to 1230 um, y 470 to
600 um) and north-south beside the spine's east end at y 756 um, where the corner of ``u_grb1`` half
covers the gcell. Trials that took the reserve off one layer at a time moved the overflow between the
two places. Revision B takes the grade's reserves, and the grade's Metal2 reserve goes from 0.3 to 0.25
for the gcell at ``u_grb1``'s corner, which stayed a track over at 0.3. Revision A's reserves on Metal3
to Metal5 therefore do not come back to the grade.

========================  =============  ===============  =============  =======  ======
global route, revision B  A's reserves   Metal3 0.1       Metal4 0.0     grade's  R69
========================  =============  ===============  =============  =======  ======
congested places          3 (east-west)  1 (north-south)  3 (east-west)  0        0
setup, slow, ns           +0.093         +0.502           -0.038         +0.068   +0.360
hold, fast, ns            +0.020         -0.013           -0.034         +0.037   -0.035
========================  =============  ===============  =============  =======  ======

The first four columns are trials on the first form of the patch (unpacked arrays, below); R69 is the
final layout on the grade's reserves. Its hold miss at the global route was mended by the repair on the
routed layout (+0.093 ns at the end). The grade at the global route: 1 congested place with Metal2 at
0.3 (setup -0.012 ns, hold +0.082 ns), none at 0.25 (setup +0.054 ns, hold +0.067 ns), and on R70 none,
with setup -0.266 ns and hold +0.007 ns. R70's global route was below the usual margin for setup; it was
routed because the routed repair of the grade's earlier layouts recovered 0.4 to 0.5 ns, and it ended at
+0.306 ns in the flow and +0.384 ns in sign-off.

Not applied
-----------

The clock tree's slew target and downsizing for power, the gates of the status counters (about 3 mW of
registers that load on every beat) and any change to the fit engine were not applied, because fix 1
alone met both targets. The SRAMs' chip enables were not touched: the row windows already keep them
at one access a beat.

The final layouts
-----------------

R69 (revision B) and R70 (the grade), each from revision A's final database with its own spares,
scan chains, clock and reset trees, routing, routed repair, fill and GDS, at the project's pinned
thread counts (eight for floorplan, placement and the backend stages, four for synthesis).

==========================  ===============  ===============
figure                      B, R69           grade, R70
==========================  ===============  ===============
global route, congested     0                0
flow setup, slow            +0.980 ns        +0.306 ns
flow hold, fast             +0.093 ns        +0.098 ns
sign-off setup, slow        +1.010 ns        +0.384 ns
sign-off hold               +0.084 ns        +0.097 ns
workload power              45.86 mW         53.89 mW
cells, routed               89,661           89,860
cell area                   1,706,173 um2    1,715,956 um2
final utilization           65.6%            66.0%
static IR drop, VDD, VSS    0.369%, 0.282%   0.272%, 0.269%
==========================  ===============  ===============

Sign-off's figures are from the record runs ``build/signoff/record_arundo_revb`` and
``record_arundo_revb_140``. Utilization is the flow's, cells over the core less the macros and
their halos.

Worst slack by mode and corner on the flow's parasitics (``make revb-mode-timing``,
``make revb140-mode-timing``), ns:

=====  =======  ==========================================  ======  =================================================  ======
level  mode     worst setup end, slow corner                setup   worst hold end, fast corner                        hold
=====  =======  ==========================================  ======  =================================================  ======
B      func     ``u_edge_unit.drop_count[5]``               +0.980  ``u_link_if.u_config_fifo.g_entry[9].entry_q[3]``  +0.080
B      shift    ``u_cfg_regs.packet_bad_q``                 +3.698  the same                                           +0.080
B      capture  ``u_cfg_regs.packet_bad_q``                 +3.698  the same                                           +0.080
grade  func     ``u_fit_engine.u_pass.u_weight.kept_q[0]``  +0.306  ``u_res_packer.entry_q[63]`` (scan input)          +0.098
grade  shift    ``u_cfg_regs.packet_bad_q``                 +2.940  the same                                           +0.098
grade  capture  ``u_cfg_regs.packet_bad_q``                 +2.940  the same                                           +0.098
=====  =======  ==========================================  ======  =================================================  ======

Clock insertion and skew of both levels are in the integration notes, *Clocks and resets*.

Release runs
------------

One ``make signoff`` on one commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``c9d74e2``, beside the project's other checkouts so that sign-off's lock
check compared the locked files, with an empty build folder, ran ``make signoff`` once and was not
changed during the run: revision A built from its RTL to GDS and views, then for each level in turn its
release run, its density run and its own checks, with revision A1, revision B and the grade built from
revision A's final database ahead of their runs, and at the end ``make release-hashes``. Every run was a
whole run of sign-off, one at a time.

::

    R89  SIGNOFF PASS arundo: 32 passed; not applicable: frozen, levels
    R90  SIGNOFF OPEN arundo_density (not signed off): 31 passed; open: drc; not applicable: frozen, levels
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: the rule is the chip's ...]
    R91  SIGNOFF PASS arundo_reva1: 33 passed; not applicable: levels
    R92  SIGNOFF OPEN arundo_reva1_density (not signed off): 32 passed; open: drc; not applicable: levels
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: the rule is the chip's ...]
    R93  SIGNOFF PASS arundo_revb: 33 passed; not applicable: levels
    R94  SIGNOFF OPEN arundo_revb_density (not signed off): 32 passed; open: drc; not applicable: levels
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: the rule is the chip's ...]
    R95  SIGNOFF PASS arundo_revb_140: 33 passed; not applicable: levels
    R96  SIGNOFF OPEN arundo_revb_140_density (not signed off): 32 passed; open: drc; not applicable: levels
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: the rule is the chip's ...]

Each density run's drc passed every rule of the deck but TM2.c (3 of 4 items). The figures of every run
equal those of the same level's run on ``336d422`` below (R79 to R86): revision A's setup slack
+0.687 ns and hold +0.0999 ns in sign-off's figures, 55.43 mW; revision A1's +0.683 ns, +0.0999 ns,
55.44 mW and 61.10% final utilization; revision B's +1.010 ns, +0.084 ns, 45.86 mW and 65.59%; the grade's +0.384 ns, +0.097 ns, 53.89 mW
and 65.97%. Coverage of the main bench and its mutants at the release runs: revisions A and A1 96.6% of
lines and 94.3% of branches, 27 of 30 and 17 of 20 in control; revision B 96.8%, 94.8%, 27 of 30 and
18 of 20; the grade 96.9%, 94.9%, 26 of 30 and 18 of 20. Every run of the clone's sign-off left
``runs/signoff.csv`` and every other committed file unchanged.

The project's own checks passed after each level's runs, the grade's slot copies check included, and
``make release-hashes`` at the end found revisions A and A1 equal to release 1.2 (16 of 16 files) and
revision B and the grade equal to ``runs/release_1_4_hashes.txt`` (16 of 16). ``make signoff`` passed
(exit status 0) after 256 minutes.

An earlier ``make signoff`` on a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``336d422``, beside the project's other checkouts so that sign-off's lock
check compared the locked files, ran ``make signoff`` once: revision A built from its RTL to GDS and
views, then for each level in turn its release run, its density run and its own checks, with revision
A1, revision B and the grade built from revision A's final database ahead of their runs, and at the end
``make release-hashes``. Every run was a whole run of sign-off, one at a time.

::

    R79  SIGNOFF PASS arundo: 32 passed; not applicable: frozen, levels
    R80  SIGNOFF OPEN arundo_density (not signed off): 31 passed; open: drc; not applicable: frozen, levels
            fail rule/TM2.c: ... [open: the rule is the chip's: ...]
    R81  SIGNOFF PASS arundo_reva1: 33 passed; not applicable: levels
    R82  SIGNOFF FAIL arundo_reva1_density (not signed off): 31 passed; failed: record; open: drc; not applicable: levels
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): final_utilization_pct
    R83  SIGNOFF PASS arundo_revb: 33 passed; not applicable: levels
    R84  SIGNOFF OPEN arundo_revb_density (not signed off): 32 passed; open: drc; not applicable: levels
    R85  SIGNOFF PASS arundo_revb_140: 33 passed; not applicable: levels
    R86  SIGNOFF OPEN arundo_revb_140_density (not signed off): 32 passed; open: drc; not applicable: levels

R80 and R82 passed every rule of the density deck but TM2.c. R82 failed on ``record`` as well: the
density rows of revision A1, revision B and the grade in ``runs/signoff.csv`` lacked the final
utilization that their levels' goal computes, because those rows were written by record runs that left
the goal out. Record runs of the placement, macro and goal checks on the clone's layouts
(``--only placement,macros,goals --record``, which fail on the goals whose bench figures they do not
measure) wrote the missing figure: 61.096% for revision A1, 65.59% for revision B and 65.97% for the
grade. The first two rows were committed in ``3e863b2`` (after ``3d85ca4`` and ``08f7b0b``, which add the
grade's slot copies check and its record) and the clone was pulled to it during revision B's release
run; the grade's row was committed in ``30cada0`` and pulled during the grade's release run. Each pull
came before the end of the density run that needed it, whose record check reads the file at its end,
and changed nothing that a layout or a configuration is built from. From the first pull on, ``make
signoff`` read the new Makefile, so the grade's own checks include the slot copies check.
These record runs are R87. Revision A1's density run was not run again in that clone; R92 above, on one
commit, is its SIGNOFF OPEN verdict.

The project's own checks passed after each level's runs: scan shift through every chain, four-state
reset, layout targets, port clocks, TopMetal2 free, spares, and for revision A1, revision B and the grade
the grid and pins as revision A's; revision A1's base layers as revision A's; revision B's outputs as
release 1.3's RTL on six runs each of RTL and netlist; and the grade's 14 slot copies equal to
``slot_hot`` in three runs. ``make release-hashes`` at the end found revisions A and A1 equal to release
1.2 (16 of 16 files) and revision B and the grade equal to ``runs/release_1_4_hashes.txt`` (16 of 16).
``make signoff`` failed for R82 alone, after 309 minutes.

R85 gave coverage of 96.9% of lines and 94.9% of branches and caught 26 of 30 mutants and 18 of 20 in
control logic, as R77; R83 gave 96.8%, 94.8%, 27 of 30 and 18 of 20, as R75.

R88 ran ``make density-gate-fails`` in the working build at commit ``3d85ca4``: a copy of revision A's
filled GDS without the Metal5 fill of the window from (0, 0) to (800, 800) um failed M5Fil.h in two
windows (12.265% in the first) beside the open TM2.c, and ended SIGNOFF FAIL, as the gate must.

First release runs
~~~~~~~~~~~~~~~~~~

A clean clone of commit ``c9d3758`` ran ``make signoff-reva`` and ``make signoff-reva1``. The same
clone, pulled to commit ``7f6d5dd``, rebuilt revision B and the grade and ran their release and density
runs one at a time with the commands of ``make signoff-revb`` and ``make signoff-revb140``. No file that
revisions A and A1 are built from differs between the two commits. Their final DEFs and the 16 files of
``runs/release_1_4_hashes.txt`` equal those of the working build, and the clone's revisions A and A1
equal release 1.2's 16 (``flow/release_hashes.py``).

::

    R71  SIGNOFF PASS arundo: 31 passed; not applicable: lock, frozen, levels
    R72  SIGNOFF FAIL arundo_density (not signed off): 29 passed; failed: record; open: drc; not applicable: lock, frozen, levels
            fail rule/TM2.c: ... [open: the rule is the chip's: ...]
            error run: runs/signoff.csv has no row for arundo_density: run once with --record, and commit it
    R73  SIGNOFF PASS arundo_reva1: 32 passed; not applicable: lock, levels
    R74  (stopped before its drc: no row for arundo_reva1_density either)
    R75  SIGNOFF PASS arundo_revb: 32 passed; not applicable: lock, levels
    R77  SIGNOFF PASS arundo_revb_140: 32 passed; not applicable: lock, levels
    R76  revision B's density run: lost when its machine was shut down, no verdict
    R78  the grade's density run: not run in that clone

R72's drc passed every other rule of the density deck (36 of 37). A density run checks its figures
against rows of its own name, which did not exist yet. The rows were then written by record runs on
the working build, whose revisions A and A1 equal release 1.2 by content, and committed; R72 and R74
were not run again in that clone (R90 and R92 stand for them). The project's own checks passed after R71 and R73 in the clone, and
those of revision B and the grade (scan shift through every chain, four-state reset, layout targets,
port clocks, TopMetal2 free, spares, grid and pins as revision A's, and for revision B the outputs as
release 1.3's RTL on six runs each of RTL and netlist) on the same layouts in the working build.

Revision B's first release run (on the unpacked arrays) ended SIGNOFF FAIL on ``rtl`` alone, which
stopped reading the RTL (fix 1); its density run was stopped. In R75, sign-off's comparison of the
final netlist with the RTL passed with 475 of 47,923 compare points, all in the edge unit's held
products, resting on 20,000 random cycles rather than on proof. Its bench took 46 s in all on a loaded
machine, over the 40 s that gatesim and mutants assume. Coverage on R75 was 96.8% of lines and 94.8% of
branches, and the main bench caught 27 of 30 mutants and 18 of 20 in control logic. R77 gave 96.9% and
94.9%, and 26 of 30 and 18 of 20: the bar is 26, and the grade's new survivor 17 holds bit 0 of the first
operand select's slot copy (``operand_slot_hot`` in ``fit_pass.sv``) at 1, which no run of the main
bench reaches. The slot copies check, added after these runs, catches it outside sign-off's figure
(``runs/mutants.rst``, *The grade's survivors at release 1.4*). R77's comparison of the netlist with the RTL
rests on random cycles for 477 of 48,037 compare points, in the same held products.

The density runs of revisions B and the grade came after both release runs, because one whole run
goes at a time and the release verdicts came first. Revision B's (R76) was lost with its machine and the
grade's (R78) was not started there; the single ``make signoff`` above gave both.
