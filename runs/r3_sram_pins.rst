R3: SRAM pins after the clock tree (run R23)
=============================================

The macros are clocked from an early tap and their read-data capture flops
stay on the register tree. The router's timing of the final layout of R23
(extracted, 5% derates) was written for every ``A_DIN``, ``A_ADDR`` and
``A_MEN`` pin at the slow and fast corners, and for the worst ``A_DOUT``
path of each macro at the slow corner. Every pin meets hold, and the 0.1 ns
hold margin that the flow keeps held at all but two macros' fast corner.
Repair inserted 545 hold cells after the tree and 315 more at global route,
against 1,177 in a comparison run with the macros on the register tree.

Worst hold slack by pin group (ns):

======= =========== =========== =========== =========== =========== ===========
macro   A_DIN slow  A_ADDR slow A_MEN slow  A_DIN fast  A_ADDR fast A_MEN fast
======= =========== =========== =========== =========== =========== ===========
u_el0   0.381       0.361       0.927       0.152       0.128       0.340
u_el1   0.391       0.502       1.018       0.153       0.183       0.378
u_el2   0.144       0.233       0.766       0.116       0.141       0.338
u_el3   0.207       0.435       0.993       0.124       0.209       0.417
u_grb0  0.219       0.285       0.748       0.099       0.112       0.283
u_grb1  0.297       1.191       1.419       0.151       0.479       0.562
u_lb0   0.116       0.309       0.842       0.053       0.096       0.315
u_lb1   0.361       0.869       1.380       0.169       0.345       0.544
u_sl    0.456       1.705       2.624       0.255       0.686       1.037
======= =========== =========== =========== =========== =========== ===========

Worst setup slack of the read paths, ``A_DOUT`` to its capture flop, at the
slow corner (ns): u_el0 1.717, u_el1 1.641, u_el2 1.611, u_el3 1.730, u_grb0
2.968, u_grb1 2.881, u_lb0 2.828, u_lb1 2.803, u_sl 3.054. The 512 x 64 read
paths keep about 1.6 ns, which is the plan's 1.2 ns plus most of the early
clock's 0.75 to 0.83 ns lead.

These figures come from the router's timing, not from sign-off. Sign-off's
slack check on R22 passed all 57 items (setup +0.197 ns, hold +0.075 ns).

The same pins in the frozen outline (run R24)
----------------------------------------------

In the final outline of R24 every pin again meets hold at both corners.
Repair inserted 335 hold cells after the tree and 479 at global route. The
figures are the router's timing of the final layout, taken from its pin
reports.

======= =========== =========== =========== =========== =========== ===========
macro   A_DIN slow  A_ADDR slow A_MEN slow  A_DIN fast  A_ADDR fast A_MEN fast
======= =========== =========== =========== =========== =========== ===========
u_el0   0.262       0.362       0.885       0.112       0.134       0.336
u_el1   0.122       0.352       0.987       0.072       0.153       0.394
u_el2   0.102       0.366       0.812       0.075       0.173       0.336
u_el3   0.200       0.431       0.843       0.083       0.165       0.316
u_grb0  0.199       0.355       0.776       0.086       0.134       0.291
u_grb1  0.933       1.283       1.693       0.379       0.515       0.650
u_lb0   0.654       0.823       0.809       0.241       0.274       0.254
u_lb1   0.632       0.762       1.471       0.270       0.304       0.567
u_sl    0.728       1.618       2.145       0.346       0.660       0.859
======= =========== =========== =========== =========== =========== ===========

Read setup at the slow corner (ns): u_el0 1.684, u_el1 1.649, u_el2 1.687,
u_el3 1.735, u_grb0 3.013, u_grb1 3.045, u_lb0 2.885, u_lb1 2.876, u_sl
2.932. Sign-off's slack check on R24 passed all 57 items, with its worst
hold at the slow corner on ``u_el1``'s ``A_DIN[12]`` (+0.210 ns).
