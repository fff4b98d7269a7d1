R22: whole flow on the current RTL
==================================

The flow ran from a clean build folder on the current RTL: synthesis, floorplan, placement and the checks
of the placed layout (constraints in all three modes, the layout check, equivalence and the early
sign-off run), then clock trees, global and detailed routing, the final files and the GDS. The
equivalence check then ran on the final netlist as well, and both ended ``EQUIVALENT (exit 0)``.

The outline is the one set from the first synthesis, a core of 2439.36 x 1523.34 um (3.716 mm2) in a die
of 2459.52 x 1546.02 um (3.802 mm2). The scan-inserted netlist takes 1,353,671 um2 of the 2,694,324 um2
beside the macros, 50.2%. At 52% this netlist would fill a core of 2408.3 x 1505.2 um.

::

    global route: 0 congested places
    detailed route: 0 violations, 0 antenna violations
    figures: stage final setup_wns_slow 0.731 setup_tns_slow 0.000 hold_wns_slow 0.116
             hold_wns_fast 0.053 hold_tns_fast 0.000 cells 75599 cell_area_um2 1503653 utilization_pct 55.8

============= ========= ========= ========== ========== ========= ===== ======== ==========
Stage         WNS slow  TNS slow  Hold slow  Hold fast  Overflow  DRC   Cells    Area um2
============= ========= ========= ========== ========== ========= ===== ======== ==========
cts           -1.893    -1.893    -0.055     -0.079     -         -     74,327   1,489,178
repaired      1.073     0         0.127      0.100      -         -     74,872   1,497,827
global route  0.954     0         0.236      0.059      0         -     75,599   1,503,653
final         0.731     0         0.116      0.053      -         0     75,599   1,503,653
============= ========= ========= ========== ========== ========= ===== ======== ==========

Every SRAM read drives its capture flop directly, with no buffer, and every capture flop stands within 52
um of its pin. The early macro clock leads the registers by 0.75 to 0.83 ns at the slow corner and 0.31
to 0.41 ns at the fast one.

Sign-off on the final DEF (``--only slack,electrical,clocks,routing,antenna,placement,macros,grid``)
passed placement, grid, antenna, routing, macros, slack (57 of 57, setup 0.197 ns, hold 0.075 ns) and
clocks (24 of 24). Electrical failed one item of 28:

::

    fail port_buffers: 10 ports meet logic with no buffer or pad between: m_res_tdata[16],
         m_res_tdata[29], m_res_tready, rst_link_n, s_cfg_tready and 5 more

The flow does not buffer its ports. Counted on the final database, the ports that meet logic directly are
``m_res_tdata[16]``, ``m_res_tdata[29]``, ``m_res_tready``, ``rst_link_n``, ``s_cfg_tready``,
``s_cfg_tvalid``, ``s_pix_tready``, ``s_pix_tvalid``, ``scan_in[1]`` and ``scan_in[6]``. With
``buffer_ports`` before repair (72 input and 44 output buffers) the global route ended with two edges
over capacity at the spine's east corner. Wider strips there left one, and a cap of 35% on the fit
engine's box under the gradient rows moved the overflow into the south band (three places). The ports are
left unbuffered here, and the miss stands until the corner has more room. Sign-off read the SRAMs'
``A_DOUT`` limit as 64 fF and found the worst load 9.45 fF, so those pins passed without an entry. Power,
IR drop, DRC and LVS were not run.
