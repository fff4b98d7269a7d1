R28: a VSS strap at the west edge, and scan enable timed in capture
=====================================================================

R28 is R24's RTL and outline with two changes, one to the grid and one to
the capture constraints. The layout was rebuilt from the floorplan on.

Static drop on VSS
------------------

R24 dropped 0.25% on ``VDD`` and 0.45% on ``VSS`` at the same 51.3 mW. Both
worst points were pixel port cells in the same rows at the west edge (x 12
to 40 um, y 585 to 612 um). The TopMetal1 pattern started with a ``VDD``
strap at x = 79.58 um, so ``VSS`` began at 129.58 um and had 23 straps to
``VDD``'s 24. The west edge's ground current ran 90 to 130 um along the
Metal1 rails to its first ``VSS`` strap, against 40 to 80 um to ``VDD``.
That is a fault of the grid, not of the current, so the pattern now starts
with a ``VSS`` strap half a pitch earlier (x = 29.58 um). The ``VDD``
straps stay where they were, over the standing star list's array supply.

::

    R24  VDD Worstcase IR drop: 3.03e-03 V   Percentage drop: 0.25 %
    R24  VSS Worstcase IR drop: 5.38e-03 V   Percentage drop: 0.45 %
    R28  VDD Worstcase IR drop: 2.86e-03 V   Percentage drop: 0.24 %
    R28  VSS Worstcase IR drop: 2.75e-03 V   Percentage drop: 0.23 %

Scan enable
-----------

``scan_en`` was a case-analysis constant in every mode, so its tree to the
14,523 test enables (every scan flop's ``SCE`` and every clock gate's) was
timed in none. Capture now times it as a scan port, with the quarter-period
input budget (10 ns of 40 ns) against ``clk_core``. The link chain's flops
see the same tester edge on ``clk_link``, which sign-off keeps asynchronous,
so those paths have the 40 ns test period as their bound. The first try cut
them with false paths, and sign-off's constrained check failed because a
crossing must keep a bound. The second bounded them with ``-through`` the
port, which the exceptions check found to match no path, since the port is
the paths' start. ``-from`` the port matched them.

``flow/scan_enable_timing.tcl`` on R28 with sign-off's parasitics:

============================== ====== ========= ========== ===========
Check                          Corner Arrival   Slack      Endpoint
============================== ====== ========= ========== ===========
setup, link chain (bound 40)   slow   16.94 ns  +22.63 ns  ``u_link_if.res_data_q[13]`` SCE
setup, clk_core                slow   17.66 ns  +23.07 ns  clock gate ``u_edge_unit.u_position_gate``
hold, clk_core                 fast   1.55 ns   +0.585 ns  ``u_fit_engine.u_pass.u_plane_chain.q[53]`` SCE
============================== ====== ========= ========== ===========

The arrivals include the 10 ns budget and 2.2 to 2.5 ns of clock latency, so
the tree itself takes about 4.7 ns at the slow corner from the port to the
farthest test enable.

Figures
-------

============= ========= ========= ========== ========== ========= ===== ======== ==========
Stage         WNS slow  TNS slow  Hold slow  Hold fast  Overflow  DRC   Cells    Area um2
============= ========= ========= ========== ========== ========= ===== ======== ==========
global route  0.547     0.000     0.228      0.057      0         .     76,217   1,495,474
final         0.763     0.000     0.167      0.081      0         0     76,217   1,495,474
============= ========= ========= ========== ========== ========= ===== ======== ==========

Sign-off's timing and layout groups on R28 (runs ``r28_tl`` and ``r28_t3``)
passed every item: setup +0.513 ns, hold +0.070 ns at the fast corner,
power 51.3 mW. Hold repair took 513 cells after the tree and 693 at global
route, against 335 and 479 on R24. The decks, the bench and the record were
not run on R28.
