R30 and R32: revision B's RTL in revision A's outline
=====================================================

Both runs take revision B's RTL patch (66,315 cells from synthesis, 15,197
registers) through the ECO stage on layout R28, revision A's final database
with the VSS strap at the west edge. The floorplan copied revision A's grid,
46,800 special shapes equal to the start's, and the scan-inserted netlist
came to 55.9% of the core less the macros, against the 56% planned. The fit
engine's region took its 530,289 um2 of cells under a density cap of 64%.

Congestion
----------

R29, on revision A's first grid, had stopped at global routing with 12
congested places. On R28's grid R30 left four, each one or two tracks over
the capacity that the layer adjustments keep in reserve and each with free
tracks left (``GRT-9010 ... all have free tracks``):

::

    Horizontal congestion  capacity:25 usage:26  (1224.0, 489.6) - (1231.2, 496.8)
    Horizontal congestion  capacity:25 usage:25  (1224.0, 511.2) - (1231.2, 518.4)
    Vertical congestion    capacity:10 usage:12  (1785.6, 756.0) - (1792.8, 763.2)
    Vertical congestion    capacity:24 usage:24  (1800.0, 756.0) - (1807.2, 763.2)

The first two lie under the VSS strap at 1229.6 um in the fit engine's south
band, the others at the spine's east corner, where R24 had met a stale
marker. Revision B lets its global route end with up to four such places
and leaves the judgement to detailed routing, which left 0 violations in
R29, R30 and R32. This is a knowing exception to the rule of starting
detailed routing only from a route with no congested place. Widening the fit
region at the spine's east corner was not tried.

Setup at sign-off
-----------------

R30 met timing on the router's own extraction (+0.642 ns) and missed it at
sign-off by 0.026 ns, on the operand select of the shared multiplier 0:

::

    fail setup/func/slow_1p08V_125C: -0.026305 ns, u_fit_engine.state_q[1]$_DFFE_PP0P_/Q
         to u_fit_engine.g_multiplier[0].u_multiplier.b_q[2]$_DFF_PP0_/D

Its last three gates, a ``nand4_1``, an ``a21oi_2`` and an ``o21ai_1``, each
drive about 90 to 105 fF of wire, with slews up to 1.9 ns. Sign-off reads the
slow corner with 12% more wire capacitance than the flow's extraction, and
the denser fit region made these nets longer than in revision A. Revision B's
repair therefore works to a setup margin of 0.7 ns (``flow/revb_backend_settings.tcl``),
which R32 took with 1,635 repair cells on the routes.

============================ ========== ==========
figure                       R30        R32
============================ ========== ==========
congested places, global     4          3
setup, router                +0.642     +0.814
hold fast, router            +0.077     +0.073
DRC after detailed routing   0          0
setup, sign-off              -0.026     +0.335
hold, sign-off               not read   +0.066
cells placed                 82,903     83,431
power, workload              not read   53.9 mW
static drop, VDD and VSS     not read   0.27% and 0.23%
============================ ========== ==========

Sign-off's figures of R32 are from the run ``revb_record``
(``--only design,bench,gatesim,size,timing,layout --record``), which passed
all 19 checks it ran and wrote revision B's rows of ``runs/signoff.csv``.
