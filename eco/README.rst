ECO: revision B
===============

``revision_b.patch`` turns a copy of revision A's RTL into revision B's,
which adds the robust weighting of *Revision B: robust weighting* in the
specification. Revision A's ``rtl/`` stays as it was signed off, so the
frozen layout rebuilds from it unchanged.

The patch is a unified diff of the folder ``rtl`` with one leading path
component, new files included. It applies at the root of a folder that holds
a copy of ``rtl/``:

.. code-block:: sh

   mkdir -p build/revb/src && cp -r rtl build/revb/src/rtl
   cd build/revb/src && patch -p1 < ../../../eco/revision_b.patch

The build applies it the same way into ``build/revb/src/rtl``, and the unit
bench of ``tests/unit/fit_engine_revb`` into its own build folder.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``cfg_regs.sv``
     - BOUNDS is staged and made active like the other types, output
       ``active_bounds``
   * - ``arundo.sv``
     - ``active_bounds`` to the fit engine
   * - ``fit_engine.sv``
     - the bounds are captured at frame end, and state ``BOUNDS`` converts
       them before each pass
   * - ``fit_scalar.sv``
     - N33 is loaded with the exponent of the sum of weights
   * - ``fit_pass.sv``
     - product 11 for the weight, valid and last-point bits beside the
       residual, the accumulators moved to ``fit_weight``
   * - ``fit_weight.sv``
     - new: bounds conversion, weights, the weighting products and the
       accumulators
   * - ``fit_inverse_square_seed.sv``
     - new: the table of ``1/mu^2``

Revision B's file list is revision A's with ``fit_inverse_square_seed.sv``
and ``fit_weight.sv`` added before ``fit_pass.sv``.

Revision B's testbench
----------------------

``revision_b_bench.patch`` turns a copy of revision A's ``tb/`` into revision
B's testbench and applies the same way, at the root of a folder that holds a
copy of ``tb/``:

.. code-block:: sh

   cp -r tb build/revb/src/tb
   patch -d build/revb/src -p1 < eco/revision_b_bench.patch

The patch is given from the project's root with ``-d``, because a relative
path up from ``build/`` fails when ``build`` is a link to a cache folder.

The testbench still drives the design only at its ports. Every run of
revision A passes on revision B's RTL with the bounds at reset, except
``config``, whose BOUNDS packet revision B applies, so that run now compares
with case ``revb_config``. The case of a run can be replaced with
``+case=NAME``. The cycle counts below are those of the runs on revision B's
RTL.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk_core`` cycles
     - what it shows in revision B
   * - ``workload``
     - 1,097,068
     - Case ``revb_workload``, both frames bounded. Every point of the first
       frame's first pass lies past the first bound. The second frame's
       BOUNDS packet is staged while the first frame streams, and from the
       third pass on each pass holds points on the first bound (5) and the
       second (15) and one unit past each, weighted and dropped. Pixel rate
       and fit time are measured with the bounds on in both frames.
   * - ``framing``
     - 621,721
     - As in revision A. Its complete frame is fitted with the bounds at reset.
   * - ``reset_core``
     - 138,438
     - As in revision A, and then a core reset while the host stalls inside
       a BOUNDS packet (after its header, after its first word, and after
       the whole packet). The rest of the cut packet must be dropped and the
       THRESHOLDS packet behind it applied.
   * - ``reset_link``, ``reset_both``
     - 99,500 and 94,995
     - As in revision A.
   * - ``outliers``
     - 1,095,010
     - Case ``revb_outliers`` against the model, stars beyond the limb
       weighted and dropped, and a BOUNDS packet staged during frame 0 that
       acts on frame 1 only.
   * - ``bounds``
     - 1,095,010
     - Case ``revb_bounds`` against the model, points exactly on each bound
       and a few units past them, then a second bound below the first.
   * - ``workload`` with ``+case=workload``
     - 1,097,068
     - Revision A's workload, bounds at reset. Before its frames a BOUNDS
       packet is made active by a cut frame and another staged, and a core
       reset in the middle of a third must return both to zero, which the
       two fits then show.

The first frame of ``revb_workload`` sends a BOUNDS packet of its own, which
replaces whatever a reset left, so the return to zero is only visible in the
last run of the table. The fit of ``framing`` (case ``horizon``) cannot show
it either, because its residuals are at most one unit and no bound changes
that fit.

The main bench of revision B keeps revision A's five runs, 2.05 million
cycles:

.. code-block:: text

   +test=workload +seed=1
   +test=framing +seed=8
   +test=reset_core +seed=10 +verilator+rand+reset+2 +verilator+seed+10
   +test=reset_link +seed=11 +verilator+rand+reset+2 +verilator+seed+11
   +test=reset_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12

The extra bench holds revision A's five extra runs and the three new ones:

.. code-block:: text

   +test=backpressure +seed=9
   +test=stars_lit +seed=5
   +test=sectors +seed=2
   +test=config +seed=7
   +test=texture +seed=6
   +test=outliers +seed=13
   +test=bounds +seed=14
   +test=workload +case=workload +seed=1

At the release bars the main bench alone took 28.2 seconds in sign-off's
bench check and caught 27 of 30 mutants and 17 of 20 in control logic, with
96.8% of lines and 94.8% of branches (*Revision B's testbench at the release
bars*).
