==========================================
Revision B's testbench at the release bars
==========================================

Revision B's testbench is revision A's with the patch of *ECO: revision B*,
section *Revision B's testbench*. We measured its main bench the way a
release counts it, on a copy of the sign-off configuration without an extra
bench whose design file names the patched RTL (``fit_inverse_square_seed.sv``
and ``fit_weight.sv`` before ``fit_pass.sv``) and the patched testbench. The
run is ``revb_main2``, with sign-off's design, bench, mutant and coverage
checks on six threads, on the tests of the commit that adds the patch.

Cause
=====

A fitted frame costs about 7 seconds, and revision A's five runs already
took 25.7 seconds, so revision B's conditions could not get runs of their
own in the main bench. They were folded into the runs that exist:

* The workload's two frames are now case ``revb_workload``. Its first frame
  has a first bound just below every residual of its first pass (8,682
  against residuals from 8,684 up), so every point of that pass lies past
  the bound. The second frame's BOUNDS packet is staged while the first
  frame streams and bounds passes 3 to 8 at 5 and 15 units, where each pass
  holds points on each bound and one unit past it. Fit time and pixel rate
  are therefore measured with the bounds on in both frames.
* ``reset_core`` ends with three core resets while the host stalls inside a
  BOUNDS packet, each followed by a probe that must show the THRESHOLDS
  packet behind it.
* ``framing`` fits its complete frame with the bounds at reset.

The outlier cases and the return of the bounds to zero after a core reset
need full frames of their own, so they stand in the extra bench.

Result
======

.. code-block:: text

   PASS  bench        9 of 9 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 673 s
   figures: bench_pixel_rate=2 bench_fit_cycles=43866 bench_cycles=1.0971e+06

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, run ``release1``
     - revision B, run ``revb_main2``
     - bar
   * - mutants over all modules
     - 27 of 30
     - 27 of 30
     - 26 of 30
   * - mutants in control logic
     - 17 of 20
     - 17 of 20
     - 14 of 20
   * - lines
     - 96.6% (2,196 of 2,273)
     - 96.8% (2,371 of 2,449)
     - 90%
   * - branches
     - 94.3% (1,082 of 1,148)
     - 94.8% (1,197 of 1,263)
     - 90%
   * - the five runs in the bench check
     - 25.7 s
     - 28.2 s
     - 40 s
   * - fit time, worse frame
     - 43,674 cycles
     - 43,866 cycles
     - 45,000 cycles

Of the 28.2 seconds, the workload took 15.0, framing 8.6 and the reset runs
4.6. An earlier run on the same RTL (``revb_main1``), before the last test
changes, took 29.7 seconds with the same mutant and coverage figures. The
fit time is 192 cycles above revision A's, the 8 x 9 cycles of bounds
conversion and 8 x 15 of weighting latency that the specification gives.

The draw matches revision A's, with new numbers. The survivors are those of
revision A at a release:

======  ===================================================================
mutant  survivor
======  ===================================================================
0       ``fit_sweep.sv``, a constant of the normalizing shift (caught by
        ``config`` in the extra bench)
8       ``fit_engine.sv``, bank 0's write data in every state (``sectors``)
21      ``fit_chain.sv``, the upper-half chain of the sweep without reset
        (no input can show it)
107     ``fit_engine.sv``, a frame record's error flag without reset
109     ``grad_unit.sv``, the column register loaded without a beat
110     ``edge_bank.sv``, a candidate compare in bank 3 (``sectors``)
======  ===================================================================

Three of the mutants in the new modules were drawn and caught: mutants 17,
93 and 94 in ``fit_weight.sv`` by ``framing``, and mutant 27, an index bit
of the ``1/mu^2`` table, by the workload. Every entry of that table is
reached by the main bench.

Checks seen to fail
===================

Each new check was run once on a copy of the RTL with a planted fault:

.. list-table::
   :header-rows: 1

   * - planted fault
     - run
     - result
   * - ``active_bounds`` of ``cfg_regs.sv`` kept through a core reset
     - ``+test=workload +case=workload``
     - fails, status 0xff84 against 0xffa0 in the first packet
   * - the drop of a cut packet's rest in ``link_if.sv`` ending at the next
       header in place of the last word
     - ``reset_core``
     - fails on the stalled BOUNDS packets, no star where one is expected

The first fault passes the main bench, because the first frame of
``revb_workload`` sends a BOUNDS packet of its own. It also passes
``framing``, whose fit (case ``horizon``) has residuals of at most one unit,
so that no bound changes it. A parser that ignores ``s_cfg_tlast`` on a
header passes ``reset_core`` too, because the link side drops the rest of a
cut packet before the parser sees it.

Not checked
===========

The extra bench was run in Verilator on the same build (every run passes,
``sectors`` in 70 s), but its mutant and coverage figures were not measured.
The end of a fit after a pass with fewer than three points kept
(``fit_engine.sv``, ``if (too_few)``) is reached by no top-level run, only by
the fit engine's unit bench. The machine was shared with a whole sign-off
run during both measurements, so the bench seconds can move with its load.
