R27: revision B's ECO stage on its stand-in
===========================================

Revision B is laid out as an ECO on revision A's final database: its netlist
is synthesized and scan-inserted as revision A's, placed in revision A's die
and core with revision A's rows, tracks, macros, obstructions and pin
shapes, and given the grid again, which must come out equal. Placement, the
clock trees and routing are then redone by revision A's stage scripts. The
RTL patch of revision B is not in yet, so R27 ran the stage on revision A's
RTL as a stand-in, at four threads:

::

    make THREADS=4 BACKEND_THREADS=4 revb-gds revb-handoff-views
    signoff run signoff/arundo_revb.toml --only logic,layout,timing -j 4 --out build/signoff/revb_standin
    make revb-own-checks

From synthesis to the views the stage took 2 min 47 s. The netlist is
revision A's (60,454 cells, 14,313 registers), and every file of the layout
came out as revision A's R24 and R26: ``floorplan.def``, ``placed.def``,
``repaired.def``, ``global_route.def``, ``final.def`` and ``final.v`` are
equal byte for byte, and the GDS differs only in its date records. The
timing models and the abstract differ only in their header lines.

::

    floorplan: grid of 45599 special shapes equal to the start's
    floorplan: cell area 1353671 um2, macro area 1021651 um2, core 2408.16 x 1504.44 um, utilization 52.0%
    fit cap: 432976 um2 of fit cells under a cap of 52%
    global route: 0 congested places
    detailed route: 0 violations, 0 antenna violations

============= ========= ========= ========== ========== ========= ===== ======== ==========
Stage         WNS slow  TNS slow  Hold slow  Hold fast  Overflow  DRC   Cells    Area um2
============= ========= ========= ========== ========== ========= ===== ======== ==========
repaired      0.914     0         0.115      0.100      -         -     74,959   1,483,336
global route  0.634     0         0.053      -0.060     0         -     75,805   1,492,444
final         0.845     0         0.102      0.072      -         0     75,805   1,492,444
============= ========= ========= ========== ========== ========= ===== ======== ==========

Sign-off and own checks
-----------------------

The configuration ``arundo_revb`` includes the locked limits of ``arundo``,
and the lock check accepts it (``pass files: 0 of 1 locked files are missing
or changed``). Its lock, design and bench checks pass on the patched copy.
The run of the logic, layout and timing groups took 12.5 minutes at four
jobs, and 20 checks passed with revision A's figures: setup slack +0.509 ns,
hold slack +0.085 ns, 51.29 mW. The frozen check stopped with ``frozen.start
is the final layout itself``, because the stand-in's final DEF is revision
A's. It stands in the open-items list until the RTL patch is in, and
sign-off will ask for the row's removal once the layouts differ.

The own checks passed on the stand-in but for one: scan shift through all
eight chains, outputs after reset, port clocks, the grid against revision A
(23,035 wires and vias of ``VDD`` and 22,566 of ``VSS``) and the abstract's
122 pins and outline. The layout targets fail on utilization, as they must
for revision A's netlist under revision B's target:

::

    FAIL utilization: 52.0% for 56 +/- 2%, 1353671 um2 of scan-inserted cells over 3622932 um2 of core less 1021651 um2 of macros

Room for the fit engine
-----------------------

To see the stage on a netlist that differs from revision A's, we ran it on
trial patches that were never committed: a new module in the fit engine
with 16-bit products summed over a frame, whose sum is folded into a result
word. The products of the first trial were not pipelined, hence its slack. The first trial (56.7%) stopped global placement under
revision A's settings:

::

    [ERROR GPL-0301] Utilization 118.460 % exceeds 100% in region fit.

The fit engine's region holds only what its density cap leaves room for,
and revision A's 432,976 um2 of fit cells already filled 94% of it under the
cap of 52%. A fixed cap of 64% for revision B placed the trials, but on the
stand-in it left five congested places under a TopMetal1 strap in the south
band. The cap now grows with the fit cells to keep revision A's fill
(``flow/revb_regions.tcl``), which leaves revision A's netlist at 52% and its
layout unchanged.

============================ =========== ======= =========== ========= ==============
run                          utilization fit cap setup at GR congested detailed route
============================ =========== ======= =========== ========= ==============
trial, 8 products, one stage 56.7%       52%     -           placement -
trial, 8 products, one stage 56.7%       64%     -6.338      21        not run
trial, 8 products, pipelined 57.5%       64%     -           placement -
trial, 6 products, pipelined 54.9%       64%     +0.596      5         0 violations
trial, 6 products, pipelined 54.9%       61%     +0.568      2         not run
stand-in                     52.0%       64%     +0.743      5         not run
stand-in                     52.0%       52%     +0.634      0         0 violations
============================ =========== ======= =========== ========= ==============

The setup slack is the router's at global route, in ns. On the trial of 54.9% the
congested places lay at the spine's east corner (1785 to 1836 um across, 756
to 878 um up), where R24 had met its stale marker. Routed in detail past the
stage's limit of no congested place, the same layout had no violation, setup
slack +0.731 ns and hold slack +0.037 ns, and sign-off's frozen check found
no change to ports, pins, pin order or outline.

On the RTL patch (R29)
----------------------

Revision B's RTL patch then appeared on its own branch (commit ``4578600``),
and we ran the stage on it without committing it here. ``make revb-sources``
first stopped because ``design_revb.json`` lacked the patch's two new files
(``fit_inverse_square_seed.sv`` and ``fit_weight.sv``), and ``make
revb-design`` added them. Synthesis gave 66,370 cells and 15,197 registers,
which the floorplan placed at exactly the target:

::

    floorplan: cell area 1458870 um2, macro area 1021651 um2, core 2408.16 x 1504.44 um, utilization 56.1%
    fit cap: 535105 um2 of fit cells under a cap of 65%
    global route: 12 congested places

Nine of the congested places are horizontal, under the ``VDD`` strap at
1379.6 um in the south band below the east end of ``u_lb1``, and three are
at the spine's east corner. We routed the layout in detail past the stage's
limit (``ROUTE_MOST_OVERFLOW=12``) to see what lies behind them, and it came
out clean. Sign-off's logic, layout and timing groups then passed on it but
for the open row of the frozen check, which sign-off now asked to remove
(``nothing fails under the pending row arundo_revb:frozen``). The frozen
check found no change to ports, pins, pin order or outline, against 24,291
cells added and 16,546 removed. Every own check passed, the layout targets
at 56.1%, and sign-off's lock, design and bench checks passed on the patched
copy with 43,874 fit cycles.

============================= ========== ===========
figure                        stand-in   RTL patch
============================= ========== ===========
cells from synthesis          60,454     66,370
utilization, scan-inserted    52.0%      56.1%
fit cap                       52%        65%
congested places, global      0          12
setup slack, global route     +0.634     +0.581
DRC after detailed routing    0          0
setup slack, sign-off         +0.509     +0.054
hold slack, sign-off          +0.085     +0.066
power, workload               51.29 mW   52.20 mW
final cells                   75,805     83,553
============================= ========== ===========

The worst setup path at sign-off lies inside the fit engine's first
multiplier (``low_q[11]`` to ``product_q[35]``), where the router had found
+0.295 ns.

Open
----

* The RTL patch is not in, so revision B's own utilization target, the
  frozen check and the committed views of ``views/revb`` stand for revision
  A's netlist. They must be made again on the patch.
* On the RTL patch the stage stops at global routing with 12 congested
  places, because detailed routing starts only from a global route with
  none. Routed past that limit, the layout was clean and met timing by
  0.054 ns at sign-off.
* The open row of the frozen check must go once the patch is in.
* DRC, LVS, gate-level simulation, mutants and coverage were not run on
  revision B, and no whole sign-off was run on it. The table of recorded
  sign-off figures has no rows of ``arundo_revb`` yet, and the first whole
  run on the patch is the one to record.
* A bench patch that adds files must also add them to the extra bench of
  ``arundo_revb``, which is kept by hand.
