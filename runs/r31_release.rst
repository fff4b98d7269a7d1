R31: revision A's release run
=============================

``make signoff-reva`` on a clean checkout of commit 03eb3d0 rebuilt revision
A from synthesis to GDS and its views in about 4 minutes (the layout is R28's
bit for bit) and ran ``signoff run signoff/arundo.toml --release`` with eight
cores. It ended ``SIGNOFF PASS arundo: 32 passed; not applicable: frozen,
levels`` in 27 minutes, and the project's own checks (scan shift, four-state
reset, layout targets, port clocks) passed after it. The release bars count
only the five runs of ``design.json``.

::

    PASS  bench        9 of 9 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        57 of 57 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS arundo: 32 passed; not applicable: frozen, levels

============================== ==================================
figure                         R31
============================== ==================================
bench, five runs               26.6 s
mutants                        27 of 30 (90%), control 17 of 20
coverage                       96.6% of lines, 94.3% of branches
setup slack                    +0.513 ns (func, slow)
hold slack                     +0.070 ns (func, fast)
power, workload                53.4 mW
static drop                    0.24% on VDD, 0.23% on VSS
scan_en, capture               +22.6 ns setup, +0.585 ns hold (R28)
============================== ==================================

The record was written beforehand by a run of its own on the same layout
(``--only design,bench,gatesim,size,timing,layout --record``), because sign-off
refuses ``--record`` at a release. Power rose from 51.3 to 53.4 mW since R24
because the workload now carries a sky of 40 stars.

What limits the setup slack
---------------------------

The worst setup path in every run since R24 ends at an operand register of
the shared multiplier 0 (``a_q``), from the sweep's one-hot slot register. Of
its 7.20 ns of data delay, 2.8 ns sit in two gates of the operand select, an
``a22oi_1`` and a ``nand4_1``, which drive about 85 and 92 fF of wire towards
the multiplier with slews of 1.1 and 1.7 ns. The flow's repair stopped at
+0.76 ns on its own extraction, while sign-off reads the slow corner with 12%
more wire capacitance. The hold slack is set by a two-flop path in the edge
unit's threshold staging at the fast corner.

Worst paths
-----------

The tables are written by ``flow/worst_paths.py`` from the run's timing
reports. Delays are in ns: the launch clock's arrival, the data path and its
cell count, the capture clock's arrival, the library check, the uncertainty
and the clock reconvergence pessimism removed. The shift and capture modes
have the same worst setup path, the reset's bounded path through the
``scan_mode`` bypass.

Worst setup path of each mode and corner

.. list-table::
   :header-rows: 1

   * - mode, corner
     - start
     - end (group)
     - slack
     - launch clock, data (cells), capture clock, check, uncertainty, CRPR
     - largest data stages
   * - func, slow
     - ``u_fit_engine.u_sweep.slot_hot[3]$_DFFE_PP0P_``
     - ``u_fit_engine.g_multiplier[0].u_multiplier.a_q[9]$_DFF_PP0_`` (clk_core)
     - +0.513
     - 2.25, 7.20 (18), 2.07, setup 0.39, 0.25, 0.20
     - sg13g2_nand4_1 1.86, sg13g2_a22oi_1 0.96
   * - func, typ
     - ``u_fit_engine.u_pass.slot_hot[1]$_DFFE_PP0P_``
     - ``u_fit_engine.u_pass.distance_q[41]$_DFF_PP0_`` (clk_core)
     - +3.485
     - 1.48, 4.30 (37), 1.32, setup 0.21, 0.25, 0.07
     - sg13g2_sdfrbpq_1 0.26, sg13g2_buf_1 0.19
   * - func, fast
     - ``s_pix_tdata[16] (input port clocked by clk_core)``
     - ``u_pix_in.port_data_q[16]$_DFF_P_`` (clk_core)
     - +4.307
     - 0.99, 3.57 (4), 0.92, setup 0.13, 0.25, 0.00
     - input 3.30, sg13g2_dlygate4sd3_1 0.26
   * - shift, slow
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.access_mark_q[2]$_DFF_PP0_`` (path delay)
     - +0.574
     - 0.02, 7.52 (58), 0.00, recovery 0.22, 0.00, 0.00
     - sg13g2_mux2_2 0.27, sg13g2_buf_4 0.18
   * - shift, typ
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.access_mark_q[2]$_DFF_PP0_`` (path delay)
     - +3.581
     - 0.01, 4.61 (58), 0.00, recovery 0.13, 0.00, 0.00
     - sg13g2_mux2_2 0.16, sg13g2_buf_4 0.11
   * - shift, fast
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.access_mark_q[2]$_DFF_PP0_`` (path delay)
     - +5.197
     - 0.01, 3.05 (58), 0.00, recovery 0.08, 0.00, 0.00
     - sg13g2_mux2_2 0.11, sg13g2_buf_4 0.07
   * - capture, slow
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.access_mark_q[2]$_DFF_PP0_`` (path delay)
     - +0.574
     - 0.02, 7.52 (58), 0.00, recovery 0.22, 0.00, 0.00
     - sg13g2_mux2_2 0.27, sg13g2_buf_4 0.18
   * - capture, typ
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.access_mark_q[2]$_DFF_PP0_`` (path delay)
     - +3.581
     - 0.01, 4.61 (58), 0.00, recovery 0.13, 0.00, 0.00
     - sg13g2_mux2_2 0.16, sg13g2_buf_4 0.11
   * - capture, fast
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.access_mark_q[2]$_DFF_PP0_`` (path delay)
     - +5.197
     - 0.01, 3.05 (58), 0.00, recovery 0.08, 0.00, 0.00
     - sg13g2_mux2_2 0.11, sg13g2_buf_4 0.07

Worst hold path of each mode and corner

.. list-table::
   :header-rows: 1

   * - mode, corner
     - start
     - end (group)
     - slack
     - launch clock, data (cells), capture clock, check, uncertainty, CRPR
     - largest data stages
   * - func, slow
     - ``u_line_buffer.u_row_window.even_data_q[0]$_DFFE_PP_``
     - ``u_lb0.g_256x48.u_mem`` (clk_core)
     - +0.215
     - 2.04, 0.55 (3), 0.00, hold 1.03, 0.05, -0.10
     - sg13g2_sdfrbpq_2 0.40, sg13g2_buf_1 0.15
   * - func, typ
     - ``u_line_buffer.u_row_window.even_data_q[0]$_DFFE_PP_``
     - ``u_lb0.g_256x48.u_mem`` (clk_core)
     - +0.135
     - 1.33, 0.34 (3), 0.00, hold 0.62, 0.05, -0.07
     - sg13g2_sdfrbpq_2 0.25, sg13g2_buf_1 0.09
   * - func, fast
     - ``u_edge_unit.pending_threshold[6]$_DFF_P_``
     - ``u_edge_unit.frame_threshold[2]$_DFF_P_`` (clk_core)
     - +0.070
     - 0.88, 0.15 (2), 1.03, hold 0.10, 0.05, -0.02
     - sg13g2_sdfrbpq_1 0.15, sg13g2_sdfrbpq_1 0.00
   * - shift, slow
     - ``u_edge_unit.pending_threshold[6]$_DFF_P_``
     - ``u_edge_unit.frame_threshold[2]$_DFF_P_`` (clk_core)
     - +0.281
     - 2.02, 0.37 (2), 2.36, hold 0.25, 0.05, -0.05
     - sg13g2_sdfrbpq_1 0.37, sg13g2_sdfrbpq_1 0.00
   * - shift, typ
     - ``u_edge_unit.pending_threshold[6]$_DFF_P_``
     - ``u_edge_unit.frame_threshold[2]$_DFF_P_`` (clk_core)
     - +0.142
     - 1.30, 0.23 (2), 1.52, hold 0.15, 0.05, -0.03
     - sg13g2_sdfrbpq_1 0.23, sg13g2_sdfrbpq_1 0.00
   * - shift, fast
     - ``u_edge_unit.pending_threshold[6]$_DFF_P_``
     - ``u_edge_unit.frame_threshold[2]$_DFF_P_`` (clk_core)
     - +0.070
     - 0.88, 0.15 (2), 1.03, hold 0.10, 0.05, -0.02
     - sg13g2_sdfrbpq_1 0.15, sg13g2_sdfrbpq_1 0.00
   * - capture, slow
     - ``u_edge_unit.pending_threshold[6]$_DFF_P_``
     - ``u_edge_unit.frame_threshold[2]$_DFF_P_`` (clk_core)
     - +0.281
     - 2.02, 0.37 (2), 2.36, hold 0.25, 0.05, -0.05
     - sg13g2_sdfrbpq_1 0.37, sg13g2_sdfrbpq_1 0.00
   * - capture, typ
     - ``u_edge_unit.pending_threshold[6]$_DFF_P_``
     - ``u_edge_unit.frame_threshold[2]$_DFF_P_`` (clk_core)
     - +0.142
     - 1.30, 0.23 (2), 1.52, hold 0.15, 0.05, -0.03
     - sg13g2_sdfrbpq_1 0.23, sg13g2_sdfrbpq_1 0.00
   * - capture, fast
     - ``u_edge_unit.pending_threshold[6]$_DFF_P_``
     - ``u_edge_unit.frame_threshold[2]$_DFF_P_`` (clk_core)
     - +0.070
     - 0.88, 0.15 (2), 1.03, hold 0.10, 0.05, -0.02
     - sg13g2_sdfrbpq_1 0.15, sg13g2_sdfrbpq_1 0.00

