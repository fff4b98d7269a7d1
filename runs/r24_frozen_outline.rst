R24: the frozen outline, port buffers and the whole sign-off
============================================================

R24 is the first layout in the outline fixed at RTL freeze: a core of
2408.16 x 1504.44 um in a die of 2428.32 x 1527.12 um, sized from the
scan-inserted netlist at 52.0% and 1.601:1. The RTL is that of R22 and R23.
Two flow changes came with it.

Ports without a buffer
----------------------

Sign-off's electrical check had failed on R22 with ten ports that meet logic
directly. Buffering every port before repair had overflowed the spine's east
corner, so the buffers now go in after hold repair, and only on the ports
that still meet a gate or a register at that point. On R24 that was 44
ports (the result data, which leave straight from their flops, and a few
handshakes and scan inputs), each with one ``sg13g2_buf_2`` beside its pin.
The final figures count the ports left without one, and the count is 0.

A congested place that was not there
------------------------------------

The first global route of R24 stopped the flow with one congested place,
one track over at the east end of ``u_grb1`` (1785.6 to 1792.8 um across,
756.0 to 763.2 um up). The router's log showed that the last route of the
stage, after hold repair, had ended clean, but kept the markers of the route
before it and wrote them into its report again, which the stage had
counted. Each route now starts with the markers and the report cleared, and
the stage counts the markers of the last route. The same layout then passed
with no congested place and went on to detailed routing.

::

    repair on the routes: 844 cells, 479 of them for hold
    global route: 0 congested places
    detailed route: 0 violations, 0 antenna violations
    port buffers: 44 added

============= ========= ========= ========== ========== ========= ===== ======== ==========
Stage         WNS slow  TNS slow  Hold slow  Hold fast  Overflow  DRC   Cells    Area um2
============= ========= ========= ========== ========== ========= ===== ======== ==========
cts           -2.525    -2.525    -0.080     -0.072     -         -     74,574   1,478,190
repaired      0.914     0         0.115      0.100      -         -     74,959   1,483,336
global route  0.634     0         0.053      -0.060     0         -     75,805   1,492,444
final         0.845     0         0.102      0.072      -         0     75,805   1,492,444
============= ========= ========= ========== ========== ========= ===== ======== ==========

The slack figures above are the router's. The smaller core took 31 um of
width and 19 um of height, and the SRAMs' early clock still leads the
registers by 0.73 to 0.86 ns at the slow corner.

Whole sign-off
--------------

``signoff run signoff/arundo.toml --record`` on R24 ran for 65 minutes at ten
jobs. Every check passed its items. Six checks (mutants, power, IR drop,
parasitics, electrical, record) failed only on their rows in the open-items
list, which nothing under them failed any more, so the rows were removed.

::

    PASS  slack        57 of 57 items passed
    PASS  drc          3 of 3 items passed, 3906 s
    PASS  lvs          12 of 12 items passed
    pass total | 51.29 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    pass drop/VDD | 0.2525 % (at most 3), 3.03 mV
    pass drop/VSS | 0.448 % (at most 3), 5.38 mV
    pass slow_1p08V_125C | 0 of 76423 loaded nets have no or partial parasitics
    pass lines | 97.58 % (at least 90), 2218 of 2273 covered
    pass branches | 96.167 % (at least 90), 1104 of 1148 covered

================================ ===================== =====================
figure                           R22 whole run         R24 whole run
================================ ===================== =====================
setup slack, slow corner         +0.197 ns             +0.509 ns
hold slack, fast corner          +0.075 ns             +0.085 ns
power (workload, typical)        not measured          51.3 mW
IR drop, VDD and VSS             not measured          0.25% and 0.45%
ports without a buffer           10                    0
nets without parasitics          1,505                 0
================================ ===================== =====================

The power is about half the plan's 100 mW estimate, of which 15.4 mW is in
the SRAMs and 8.2 mW in the clock trees. The grid was sized for the
estimate, so its drop stays far below the 3% limit.

The testbench changed while this run was going: the new tests for the
mutant survivors landed between its bench and its mutation checks. Its
mutation figure (27 of 30) therefore mixes the two, and the mutant count
that stands is that of the run on the final tests (*Mutants on the first
passing testbench*). The next whole run is made from a clean checkout of one
commit.

From a clean checkout
---------------------

``make signoff`` then ran on a clean checkout of commit ``bde9f86``, with
the new tests and the open-items list emptied. It rebuilt the layout from
synthesis to GDS and the hand-off views in 59 minutes with the sign-off run
itself, and its final DEF is bit for bit that of R24. The whole run ended
SIGNOFF PASS, and the project's own checks passed after it.

::

    PASS  mutants      2 of 2 items passed, 1287 s
    pass all | 96.667 % (at least 85), 29 of 30 caught
    pass lines | 98.636 % (at least 90), 2242 of 2273 covered
    pass branches | 97.909 % (at least 90), 1124 of 1148 covered
    PASS  drc          3 of 3 items passed, 3288 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS arundo: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    scan shift: PASS
    unknown outputs after reset: PASS
    layout targets: PASS
    port clocks: PASS

The lock check had nothing to compare in that checkout, which stood outside
the project's folder. It passes in the project's own checkout.

Once the abstract and the timing models were committed in ``views/``, with
sign-off's rebuilt check on them, ``make signoff`` ran again on a clean
checkout of commit ``1b54835`` beside the project's folder (run R26), in 63
minutes. The layout was once more bit for bit that of R24.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3585 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS arundo: 31 passed; not applicable: frozen, levels, faults
