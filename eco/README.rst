ECO: revisions B and A1
=======================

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

Revision A1
-----------

Revision A1 is a metal-only change of revision A. Bit 0 of each star-list
entry is set when the star's peak pixel is 4095, as *Saturation flag* under
*Star unit* in the specification gives. Spare gates form the AND of the 12
peak bits of the star unit's entry register and drive data bit 0 of the star
list ``u_sl``. The register's bit 0 stays in place, so every register of
revision A is kept and equivalence holds register by register. The RTL
patch is written the same way, with ``sl_write_data`` unchanged and only the
macro's data input bit 0 taken from the new AND. The layout is changed by
``flow/metal_eco.tcl`` on revision A's final database (*Arundo-RNP
integration notes*, *Metal-only changes*).

.. list-table::
   :header-rows: 1

   * - patch
     - file
     - change
   * - ``revision_a1.patch``
     - ``rtl/arundo.sv``
     - ``sl_saturated``, the AND of ``sl_write_data[15:4]``, on data bit 0
       of ``u_sl``
   * - ``revision_a1_bench.patch``
     - ``tb/arundo_scene.sv``
     - the star finder sets bit 0 on a peak of 4095
   * -
     - ``tb/arundo_tb.sv``
     - bits 3:1 are the unused ones, and the runs ``saturation`` and
       ``saturation_fit``
   * -
     - ``tb/README.rst``
     - the new runs
   * - ``revision_a1_model.patch``
     - ``model/star.py``
     - ``star.entry`` sets bit 0 on a peak of 4095
   * -
     - ``model/README.rst``
     - revision A1's cases

``make reva1-sources`` copies ``rtl/``, ``tb/`` and ``model/`` into
``build/reva1/src`` and applies the three patches, and ``design_reva1.json``,
written by ``eco/design_reva1.py`` (``make reva1-design``), names the copy.
Revision B's copy takes every patch in ``eco/`` in sorted order, so A1's come
ahead of B's own and revision B carries the flag too. ``revision_b.patch`` and
``revision_b_bench.patch`` are diffs against the copy with A1's patches
applied.

``eco/gen_cases_reva1.py`` writes case ``saturation`` from revision A1's
model and ``revb_saturation`` from revision B's (``make reva1-cases``). The
two hold the same scene and configuration, and revision B's model gives the
same words with the bounds at reset. ``make reva1-model`` runs every
committed case through both patched models, and all except the saturation
cases come out as committed, because none of them lists a saturated star.

The case's background threshold is 1,400, below a surface that darkens to
1,500. Its stars stand above the dark cap of a body lit from below, on scans
whose lit limb keeps them out of the edge list, so the fit is the same as
without them, which the generator checks.

.. list-table::
   :header-rows: 1

   * - star
     - flux
     - in the model
   * - centred on pixel (430, 30)
     - 16,400
     - peak 4095, corners 1,225 to 1,264, listed with the flag in both frames
   * - on the corner of pixels (520, 40) and (521, 41)
     - 28,000
     - a saturated 2 x 2 plateau whose first pixel has a saturated diagonal
       neighbour, not listed
   * - twelve centred on pixels (360, 45) and (350, 15) to (570, 15)
     - 7,308 to 15,500
     - peaks of 4095 less one power of two in frame 0, listed without the
       flag, so that each input of the AND is seen low alone; two reach 4095
       in frame 1 and are flagged there
   * - six others
     - 2,200 to 4,100
     - listed without the flag

``make reva1-bench`` runs sign-off's design and bench checks with
``signoff/arundo_reva1.toml``. Revision A1's main bench is revision A's five
runs and ``+test=saturation +seed=15``, which cuts both frames three lines
below the last star and compares the star fields with the model's. The
extra bench adds ``+test=saturation_fit +seed=16``, both full frames against
the model. Revision B's benches take the same two runs on
``revb_saturation``. In sign-off's bench check the six main runs took 27.9
and 36.6 seconds on revision A1 in two runs under different loads
(``saturation`` 1.0 and 1.1 s of them) and 30.8 seconds on revision B
(``saturation`` 1.6 s), on a machine shared with layout runs. The run adds
little, but the 40 seconds are close under load.
``make reva1-bench-sim`` runs revision A's twelve runs and the two saturation
runs on revision A1 in the simulator (37 seconds), and
``make reva1-bench-verilator`` the same in Verilator. Continuous integration
runs ``reva1-bench`` and ``reva1-bench-sim``. Sign-off's mutant and
coverage checks on revision A1 passed, and its main bench alone caught 27 of
30 mutants and 17 of 20 in control logic and reached 96.6% of lines and
94.3% of branches.

The faults ``saturation_flag_stuck``, ``saturation_flag_bit1`` and
``saturation_flag_without_msb`` of both sign-off configurations change
``revision_a1.patch`` so that the flag is stuck at 0, drives bit 1 instead,
or leaves the peak's top bit out of the AND. Each must fail the saturation
run (``make reva1-faults`` and ``make revb-faults``), and the other five runs
of the main bench pass with them, because none of them lists a saturated
star. The twelve stars just short of saturation were added after a first
version of the case with a single star at 4094: there, an AND that left out
any one of the peak bits 11:1 still passed the saturation run. With them,
each of the 12 inputs left out in turn fails the run in the simulator.

Revision B's outputs after later patches
----------------------------------------

A patch added to ``eco/`` after release 1.3, such as clock gates or
pipeline registers that hold their value while no point is in flight, must
leave every output of revision B as it was on every cycle. We check that by
simulation: the locked bench runs unchanged on the patched design, and a copy
of revision B's released RTL runs beside it on the same inputs.

``eco/reference_copy.py`` applies the release's patches of ``rtl/``
(``revision_a1.patch`` and ``revision_b.patch``, named in
``REVB_RELEASED_PATCHES``) to a copy of ``rtl/`` and writes it to
``build/revb/reference`` with every module defined there renamed
``reference_*``, declarations and instantiations both. The SRAM macros and
the kit's clock gate cell keep their names. The script stops when a module's
name is left anywhere in the code after renaming.

``tests/bind/revision_b_outputs.sv`` is bound into ``arundo``, whose name is
the same in the RTL and in the flat netlist, and instantiates
``reference_arundo`` on its inputs. The outputs are compared at the falling
edge of their own clock:

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - compared
   * - ``s_pix_tready``
     - ``clk_core``
     - every cycle
   * - ``s_cfg_tready``, ``m_res_tvalid``
     - ``clk_link``
     - every cycle
   * - ``m_res_tdata``, ``m_res_tlast``
     - ``clk_link``
     - while ``m_res_tvalid`` is high

The two designs start from different states, so the comparison begins once
each reset has been asserted and pauses while either is asserted.
``scan_out`` is left out, because the bench holds ``scan_mode`` low. A
difference is reported with its time, port and both values and fails the
run, and a run that compares no cycle of either clock or no result word
fails too. The last line of a run gives the counts, for example on the
workload::

  OUTPUTS PASS: clk_core 1096992 cycles (s_pix_tready 1096992), clk_link 571327 cycles (s_cfg_tready 571327, m_res_tvalid 571327, m_res_tdata 1738, m_res_tlast 1738)

``make revb-outputs`` runs ``workload``, ``framing``, the three reset runs
and ``saturation`` with their plusargs from ``design_revb.json``, on the
patched RTL of ``build/revb/src/rtl`` and on the final netlist
``build/revb/backend/final.v``. The RTL's reset runs start from a random
state, as the bench's do, and the netlist's runs start from unknown.
``make revb-outputs-fail`` applies ``tests/cases/own/stale_result_byte.patch``
to the patched ``link_if.sv``, whose result register then holds a stale low
byte on every word but a packet's last, and the workload must report
``m_res_tdata``. ``make revb-own-checks`` includes the check, and continuous
integration runs the bad input.

Revision B's power patch
------------------------

``revision_b_power.patch`` applies after ``revision_b_bench.patch`` (the
copy takes every patch in sorted order) and changes ``edge_offset.sv`` and
``edge_unit.sv`` alone. It was made for the edge unit's 13.64 mW of
revision B's 56.83 mW on the workload at the typical corner, from its
queue entries' arrival bus (2.52 mW) and its two offset dividers, which
loaded all 244 of their flops on every beat (3.6 mW) though a candidate
comes on one beat in a few thousand (``runs/power_revb_before.rst``).

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``edge_offset.sv``
     - new inputs ``rst_n``, ``scan_en`` and ``advance``; the module is clocked by
       the core clock, and the candidate bits by a gate opened by
       ``advance``. The terms, each divider step and the result load
       through a gate of their own, opened by ``advance`` and the
       candidate bit that reaches them.
   * - ``edge_unit.sv``
     - the offset units take the core clock, ``scan_en`` and the
       pipeline's enable. The products load only with their pixel's
       candidate, the coordinates only with the product's valid bit, and
       each parity's queue arrival only when a point goes to it, each
       through its own gate.

Every new gate is a ``clock_gate`` on the core clock with ``scan_en`` as
its test enable, and none hangs off another gate's output. The candidate
and valid bits keep their clocks, so no valid bit and no clear takes a new
enable. The held registers hold other values than revision B's between
points, so equivalence with revision B's released RTL does not hold
register by register. Instead, each held stage carries an assertion, at the
falling edge of the core clock, that a stage read with its candidate bit
loaded that candidate's value: ``held_terms``, ``held_step`` (each divider
step), ``held_result``, ``held_even_product`` and ``held_odd_product``,
``held_even_coordinate`` and ``held_odd_coordinate``, and ``held_route``
(each parity). They run in every run of the locked bench on the RTL, in
sign-off's bench and in the simulator. Each is disabled while the core
reset is asserted, because a reset that arrives while the clock is low
clears the valid bits, drops ``advance`` and shuts the gates between a
check's sample and its test. ``rst_n`` enters ``edge_offset`` for that
alone and drives no logic there, so the netlist is the same with or without
it. The run ``reset_low`` of the edge unit's bench (``tests/unit/edge``)
asserts the reset while the clock is low with candidates in the dividers,
and ``make revb-reset-low``, ``revb140-reset-low`` and
``revb-reset-low-fail`` run it on revision B's and the grade's edge unit and
on a copy whose checks lack the reset disable, which must fail. The netlist has no assertions: it is
proved equal to its own patched RTL by the flow's equivalence stage, and
``make revb-outputs`` compares its outputs on every cycle with revision B's
released RTL.

``held_step`` recomputes the expected step from the previous stage's
registers through the functions ``step_fits`` and ``step_remainder``. A
first form took ``$past`` of the step's own combinational ``remainder`` and
``fits``, and in Verilator 5.046 it failed in the saturation run wherever two
stages loaded on consecutive edges, while the registers themselves held the
right values (a trace of the stages around 82.76 us of that run) and the
simulator passed it. ``$past`` of a register reads the same in both.

``make revb-held-fail`` applies ``tests/cases/own/step_gate_shut.patch``,
which keeps the third step's gate shut, and the saturation run in the
simulator must fail on that step's ``held_step``. Continuous integration
runs it.

Revision B at 140 MHz
---------------------

``revb_140/slot_copies.patch`` applies after every patch above, in the same
way, and ``make revb140-sources`` makes the copy in ``build/revb140/src``,
which ``design_revb_140.json`` names (``python3 eco/design_revb.py --grade
140`` writes it, with ``clk_core`` at 7.142 ns and the grade's functional
constraints). The patch changes ``fit_sweep.sv`` and ``fit_pass.sv`` alone:
the next slot is formed once in ``slot_next``, and copies of the slot
register beside each multiplier's operand select and each accumulator load
it with ``slot_hot``. Each copy holds only the slots that its consumer reads
(*Slot copies* in the specification). The grade takes revision B's
testbench and cases unchanged.

``make revb140-slot-copies`` runs the grade's workload, framing and
saturation runs in the simulator on its RTL with
``tests/bind/slot_copies.sv`` bound into the sweep and the pass. It compares
each of the 14 copies with the slots of ``slot_hot`` that it holds at every
falling edge out of reset, and fails on a copy whose width differs from its
bounds. ``make revb140-slot-copies-fail`` applies
``tests/cases/own/slot_copy_stuck.patch``, which holds bit 0 of the pass's
first operand-select copy at 1, as sign-off's surviving mutant 17 of the
grade does at release 1.4. The workload's outputs still pass on that copy,
because the operands then change only in cycles when no slot that the
multiplier serves is hot, and no consumer takes that product; the
comparison fails. Sign-off's mutants run on a flattened copy of the RTL,
in which the bind file finds neither the sweep nor the pass, so this check
does not count in sign-off's mutant figures. Continuous integration runs
both.
