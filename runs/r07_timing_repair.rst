R07 to R10: timing repair at placement
======================================

R07 placed the whole RTL in its regions and missed setup by 3.95 ns at the slow corner (ideal clocks,
scan flops, clock gates, 5% derates, 250 ps uncertainty). The worst paths were the release of the core
reset: the one synchronizer register drives the reset pins of all 14,600 registers, and repair_design
buffered that net as a chain of single buffers across the die, 11 ns long. The fit engine's own paths
and those into the bank pipelines followed.

Timing repair now runs after the first legalization, with the per-unit table written before it, so that
the RTL's long paths stay visible. It rebuilt the reset net as a tree, removed 2,900 buffers, added 660
and resized 6,560 cells. The core reset synchronizer was also moved to the fit engine's region, near
the middle of the die.

====== ============================ ============== ============= ================
Run    Netlist                      WNS before     WNS after     TNS after
====== ============================ ============== ============= ================
R07    14,601 registers             -3.953         (no repair)   -146.190
R08    14,601 registers             -3.953         +0.634        0.000
R09    platform views               -2.536         +0.395        0.000
R10    67,991 cells                 -2.051         +0.362        0.000
R11    64,386 cells                 -5.336         +0.259        0.000
====== ============================ ============== ============= ================

Before repair in R10, the failing endpoints by unit were:

::

    endpoint unit <- startpoint unit                   worst ns  failing
    g_bank[0].u_edge_bank <- u_fit_engine                -2.050       11
    g_bank[1].u_edge_bank <- u_fit_engine                -0.690        5
    u_fit_engine <- u_fit_engine                         -0.510        2
    g_bank[2].u_edge_bank <- u_el2                       -0.200        9
    g_bank[3].u_edge_bank <- u_el3                       -0.150        4
    u_star_unit <- u_sl                                  -0.080        2

The worst runs from the fit engine's buffer select (buffer_q) to the sweep addresses of all four banks,
through 15 buffers and inverters across the die (9.7 ns of arrival). In R11 the same register was the
start of the worst path again, now into the fit engine's pass datapath (13.0 ns of arrival, -5.34 ns):
it selects between the north and the south buffer's read data, which meet at the fit engine from
opposite edges of the die. After repair the worst path is a
read of the south buffer, A_DOUT of u_el2 to its capture register, at +0.36 ns. Its macro clock is
still ideal here; the plan clocks the macros about 0.8 ns early.

Hold was looked at only with ideal clocks: -0.684 ns at the fast corner, on macro inputs, which the
early macro clock and hold repair after the clock tree are meant to take. R10 placed 79,863 instances
(67,991 from synthesis and 11,872 buffers and repairs) at 56.1% of the rows beside the macros, with a
final placement overflow of 0.097. Nothing was routed, so there is no overflow of global routing and no
DRC count yet.
