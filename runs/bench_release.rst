===========================
Bench speed for the release
===========================

At a release, sign-off's mutation and coverage checks count only the five
runs of ``design.json``, which must pass in 40 seconds together. Those runs
caught 25 of 30 mutants, one short of the bar, and the runs that caught the
rest each cost at least one more full frame. Before moving any test we
measured where the bench's wall time goes.

Measurement
===========

We built the testbench locally with sign-off's own Verilator options
(``--timing --x-initial unique --x-assign unique``, ``-O1``, one thread) and
ran the workload, 1,094,821 core cycles, under a sampling profiler. The
testbench was then replaced by a plain one that only runs the two clocks,
sends the configuration and feeds two frames from an ``always`` block at the
falling edge of ``clk_core``, with the scene renderer's lines or with a
pattern.

.. list-table::
   :header-rows: 1

   * - workload on the design
     - wall time
   * - the testbench as committed
     - 13.67 s
   * - plain testbench, renderer lines
     - 13.41 s
   * - plain testbench, pattern in place of the renderer
     - 13.56 s
   * - plain testbench, ``clk_link`` stopped after the configuration
     - 10.09 s
   * - plain testbench, ``clk_link`` at the core period
     - 19.42 s

The profile splits the same run as follows:

.. list-table::
   :header-rows: 1

   * - part
     - share
   * - the design's logic, inlined with the testbench's always blocks
     - 64.5%
   * - evaluation of the scheduler's triggers
     - 22.8%
   * - the timing scheduler and the testbench's processes
     - 9.8%
   * - the scene renderer and the star finder
     - 0.5%

.. code-block:: text

   8.42%  Vbench___024root___eval_triggers_vec__act__0
   6.59%  Vbench___024root___eval_triggers_vec__act__1
   5.77%  Vbench_edge_queue___act_comb__TOP__arundo_tb__dut__DOT__u_edge_unit__DOT__g_queue__BRA__1__KET____DOT__u_queue__0
   5.74%  Vbench___024root___eval_triggers_vec__act__2
   5.55%  Vbench_edge_queue___act_comb__TOP__arundo_tb__dut__DOT__u_edge_unit__DOT__g_queue__BRA__0__KET____DOT__u_queue__0
   0.27%  Vbench_arundo_scene__03a__03ascene::__VnoInFunc_draw_line
   0.09%  Vbench_arundo_scene__03a__03astar_finder::__VnoInFunc_take_line

Cause
=====

The time goes into the design, not into the testbench. The renderer costs
half a percent, and the plain testbench is only 2% faster than ours. The
design has more than 200 gated clocks, and each of them is a trigger of its
own, so every time step costs a pass over all of them and over the
combinational logic of the queues' gates. The link clock's edges never fall
on an edge of ``clk_core``, so each one is a time step of its own, and they
take a quarter of the run. This is the cost of the two non-harmonic clocks,
and it belongs to the design's ports.

Fix
===

No change to the testbench can make the design evaluate faster. Stopping
``clk_link`` or moving it to a harmonic of ``clk_core`` would save that
quarter, but the workload is the run that power is taken from and its fit
time includes the result crossing, so both must see the link clock as the
specification gives it. We therefore kept the main bench at the same 2.03
million cycles and moved into it the conditions that need no cycle of their
own. The workload's sky now holds 40 stars, its second frame is lit 20
degrees off the columns by a SUN packet staged during the first, and its
first packet is drained one word every 17 link cycles after the result FIFO
has filled. The workload's figures are unchanged (pixel rate 2.000, fit time
43,674 cycles), and the run is 252 cycles longer because its packets are
longer.

Before and after
================

Wall times are those of sign-off's bench check. The first column is run
``base_bench`` on commit d00adeb, the second is run ``release1`` on commit
184ea03.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``workload``
     - 15.19 s
     - 13.57 s
   * - ``framing``
     - 8.66 s
     - 8.17 s
   * - ``reset_core``
     - 1.54 s
     - 1.41 s
   * - ``reset_link``
     - 1.32 s
     - 1.24 s
   * - ``reset_both``
     - 1.31 s
     - 1.31 s
   * - all five
     - 28.0 s
     - 25.7 s
   * - mutants caught by these runs alone
     - 25 of 30
     - 27 of 30

The machine is shared, and the same five runs took 36.7 seconds in the
sign-off run of R24, so the bench's time can move by a quarter with the
load.

Sign-off refuses ``--release`` together with ``--only`` ("a release runs
every check: drop --only"), so the second column comes from a copy of the
sign-off configuration without its extra bench, which counts what a release
counts. *Mutants on the first passing testbench*, section *Mutants at a
release*, has the rest of that run.

Not checked
===========

The plain testbench drives no back-pressure and checks nothing, so its
activity differs a little from the workload's. The profile was taken on the
build with debug symbols, which sign-off's build does not have.
