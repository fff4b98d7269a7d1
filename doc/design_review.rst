========================
Arundo-RNP design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan against the
requirements followed. Each row gives the failing case that was shown, its
severity, the fix now in the design (or the reason for none) and the test or
run that covers it. Rows R1 to R10 come from the first review, S1 to S5 from
the second.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The fit budget counted from the first pass. From the last beat, with both
       queues full and the matrix composed after the frame, eight passes at five
       cycles a point overran 45,000 cycles.
     - high
     - The matrix is composed while the pipeline drains. A preparation sweep
       normalizes each line of sight (4 cycles a point), and a pass then costs
       3 cycles a point. Budget 32,572 cycles with four multipliers.
     - bench run ``workload`` (``FIGURE fit_cycles``); the model's product count
       in *Fit engine*
   * - R2
     - A limb that stays in one row feeds each parity one candidate a cycle while
       its bank retires one every other cycle. A 16-entry queue dropped points at
       the apex of a 1,000 px limb.
     - high
     - 32-entry queues of scan, key and perpendicular coordinate, lossless up to
       a 2,048 px radius. Longer runs are dropped and counted.
     - bench runs ``limb2048`` and ``horizon``
   * - R3
     - SRAM input hold (``A_DIN`` 1.05 ns, ``A_ADDR`` 0.85 ns at the slow corner)
       failed by about 0.7 ns on some 650 pins with a balanced tree.
     - high
     - The macros are clocked about 0.8 ns early and their ``A_DOUT`` capture
       flops stay on the normal tree. Delay cells take the rest at the fast corner.
     - hold reports to every ``A_DIN``, ``A_ADDR`` and ``A_MEN`` pin and the
       ``A_DOUT`` setup paths after the clock tree, layout runs R23 and R24
   * - R4
     - The link strip was too small for its logic, and the standing star list
       faced its pins to the die edge.
     - high
     - A 270 um strip, with ``u_sl`` at R270 against the east edge and its pins
       west.
     - layout check script on R23 and R24 (orientation and pin side); placement
       of R22
   * - R5
     - The fit engine's region came to 54 to 67% local density around its
       one-cycle accumulator loops.
     - medium
     - The spine's rows are swapped so the gap opens to the south band, and every
       region has a density cap, the fit engine's at 52%.
     - region density caps at placement and the congestion map, runs R14 to R22
       (no congested place at global route in R22 and R24)
   * - R6
     - Gating the fit engine while a frame fills, or a bank while its buffer is
       fitted, stops both in back-to-back streaming.
     - high
     - Gates follow activity. The fit engine runs from the frame's last beat until
       its results are handed over, and a bank's port registers whenever an
       access is pending.
     - bench run ``workload`` in RTL and in gate-level simulation of the
       synthesized and final netlists with the real gate cell (sign-off on R23
       and R24);
       assertion in ``edge_bank``
   * - R7
     - A noisy lit surface gives a 3x3 maximum on one pixel in nine and fills the
       star list before the real stars below it.
     - high
     - A star also needs its four corner pixels below a background threshold.
     - bench run ``stars_lit`` against the scene's true stars
   * - R8
     - A short second packet of a staged type overwrote part of the staged
       values, so a direction that neither packet sent was applied.
     - medium
     - Payloads go into a holding buffer and reach staging only at the exact
       length.
     - bench run ``config``
   * - R9
     - A core reset alone let the link port accept words into a FIFO that the
       reset empties, and a payload word was later taken as a header.
     - high
     - The core reset holds ``s_cfg_tready`` low through the link-side
       synchronizer and the rest of a cut packet is dropped at the port.
     - bench runs ``reset_core`` and ``reset_both``
   * - R10
     - Back-pressure or an early start of frame let a frame refill a store that
       was still being fitted or read out.
     - medium
     - Owned flags on each edge buffer and star-list half. A frame that needs an
       owned store is dropped and counted, and a cut frame's buffer is swept.
     - bench runs ``backpressure`` and ``framing``
   * - S1
     - With frames back to back, frame N's last beats are still in the pipeline
       when frame N+1's configuration becomes active, and a fit that copies its
       parameters when its clock starts uses frame N+1's attitude.
     - high
     - Every stage takes its parameters when the start-of-frame marker reaches
       it. The fit engine captures its parameters at the frame's last beat and is
       clocked from then on.
     - bench run ``sectors`` (a SUN packet staged while the previous frame
       streams, before each of eight back-to-back frames)
   * - S2
     - After a core reset the parser dropped words up to the next
       ``s_cfg_tlast`` even when no packet had been cut, so the first valid
       packet was lost without an error.
     - high
     - A packet-open flag at the port, reset only by ``rst_link_n``, decides
       whether anything is dropped, and the dropping happens at the port.
     - bench run ``reset_core``
   * - S3
     - With the sun along the rows, surface texture filled one queue before the
       limb point at the end of the row arrived, so the limb was dropped.
     - medium
     - A candidate with the same scan as the newest queue entry is merged into
       it, keeping the one nearer the dark side, even when the queue is full.
     - bench run ``texture``
   * - S4
     - Each reset cleared flops of the other domain asynchronously while that
       domain was running, so staging could load a mixture of old and new values.
     - high
     - Each reset reaches the other domain through a two-stage synchronizer and
       acts there as a synchronous clear, and the FIFOs block their outputs
       until the cleared pointers have arrived.
     - bench runs ``reset_core``, ``reset_link`` and ``reset_both``; crossing check
   * - S5
     - A core reset pulled ``m_res_tvalid`` low while a word was on offer,
       breaking AXI4-Stream.
     - high
     - The offered word and a packet-open flag sit in link registers that only
       ``rst_link_n`` resets. The word stays until accepted, then the abort word
       closes the packet.
     - bench run ``reset_core`` (protocol checker on ``m_res``)
   * - N1
     - At five and six multipliers the sweep costs the same cycles a point, so the
       fit time does not scale exactly with the count.
     - note
     - No change. Three to six multipliers meet the fit time.
     - none needed

Revision B
==========

The plan of revision B (*Revision B: robust weighting* in the specification
and the BOUNDS fields of the interface) was reviewed in the same way before
its RTL was written. Rows B1 to B7 give the result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The bounds applied from the first pass, against the starting estimate.
       With the start 5% long in range every limb point had
       ``m/(2 rho^2)`` near 0.051, past a second bound of 3%, so every point
       was dropped and the fit stopped where revision A converges.
     - medium
     - Bits 19:16 of BOUNDS word 0 give the first bounded pass (0 or 1 for the
       first). The interface states that the bounds are measured against the
       current estimate and that N33 = 0 shows a pass with nothing kept.
     - unit bench cases ``range_error_bounded_at_once`` (stops after one pass)
       and ``range_error_bounded_later`` (eight passes); top-level case
       ``revb_outliers`` frame 1 (bounds from the third pass)
   * - B2
     - Drops can leave one or two points. Their normal matrix has rank one or
       two, but after the 9-bit rounding of the products its last pivot is
       rounding noise (+1.98e-8 for one point), so the pivot test passed and
       the solve divided by noise.
     - medium
     - The weighting unit counts points of nonzero weight up to three. With a
       bound on and fewer than three kept, the fit stops after the pass without
       a solve, as for a singular matrix. With both bounds off the count is
       unused, so revision A's results stay bit for bit.
     - unit bench cases ``two_points_kept`` and ``three_points_kept``
   * - B3
     - The interface called a bound a radial distance from the fitted limb. The
       rule compares ``| |s|^2 - rho^2 |`` with ``2 f rho^2``, so at
       ``f = 0.25`` a point 0.23 of the radius outside is dropped, one 0.28
       inside is kept, and a field of 32,768 or more has no inside limit.
     - low
     - The interface and the specification give the rule itself, its outside
       and inside limits ``sqrt(1 + 2f) - 1`` and ``1 - sqrt(1 - 2f)``, and the
       current estimate as the reference.
     - documents only; the model and the unit bench follow the rule
   * - B4
     - The weight was said to be within 1.6% of ``(B1/|m|)^2``. For small
       weights the final rounding dominates: with ``B1 = 2`` and
       ``|m| = 2,000`` the exact weight is 0.26 LSB and ``q`` is 0, so with the
       second bound off a point can still add nothing.
     - low
     - The specification gives 1.6% or half an LSB, whichever is larger, and
       says that a weight below 2^-19 rounds to zero.
     - unit bench case ``every_point_weighted`` (135 to 156 of its 181 points
       have a weight of zero in each pass)
   * - B5
     - The worked example paired ``m = 885`` with ``s_u = 52,000`` and
       ``s_v = -41,000``, whose residual is -916.
     - low
     - The example uses ``m = -916`` and the values that follow from it, checked
       with the model.
     - model (``fit.point_weight``)
   * - B6
     - At four to six multipliers the weighting needs three or four
       multipliers of its own, 10.8% to 12.8% more cells, not 8%.
     - low
     - Both revisions are built with three multipliers, and the specification
       gives the size at the other counts. Using the shared slots freed by
       products 7, 9 and 10 saves no multiplier at three and is not done.
     - synthesis of revision B at three multipliers
   * - B7
     - The 8% was taken against 60,445 cells while the requirements plan
       31,000, and the 7% of area was asserted.
     - low
     - The specification states that the outline was fixed from the 60,445-cell
       netlist and derives the added area part by part against the 1.353 mm2
       of scan-inserted cells.
     - synthesis of revision B alone (cells and area against revision A)

Spare cells and revision A1
===========================

Revision A1's saturation flag (*Saturation flag* under *Star unit* in the
specification) was checked against the committed cases before its bench
runs were written, and the spare cells against the layout flow. Rows C1 to
C4 give the results.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - No case sets the flag. Every case runs with a star threshold of 450
       and a background threshold of 1,000 over a sky of 200, and no listed
       star peaks above 1,125, so a flag stuck at 0 or moved to bit 1 would
       pass every run. A star centred on a pixel saturates only with its
       corners near 1,164 or above, which the corner test drops at 1,000, and
       a star whose diagonal neighbour is saturated passes no 12-bit
       background threshold.
     - high
     - Case ``saturation`` (``revb_saturation`` in revision B) with a
       background threshold of 1,400 under a surface of 1,500: a
       pixel-centred star of flux 16,400 listed with the flag, a saturated
       2 x 2 plateau of flux 28,000 that is not listed, and unsaturated stars
       in both star-list halves, twelve of them with one peak bit clear each.
       The specification derives when the flag can be set.
     - bench run ``saturation`` in both revisions' main benches and
       ``saturation_fit`` in their extra benches; faults
       ``saturation_flag_stuck``, ``saturation_flag_bit1`` and
       ``saturation_flag_without_msb``
   * - C2
     - The stitcher takes every scan flop after global placement, so a fixed
       spare flop with its output open and its scan enable tied would join a
       chain and every later bit of it would read a constant. If the stitcher
       skipped spares instead, the layout check would fail on a scan flop in
       no chain.
     - medium
     - A spare flop has its data input and reset tied high, its scan enable on
       ``scan_en`` and its output on a net of its own, and the stitcher puts it
       in a chain like any other flop. It hangs on its domain's clock port net
       ahead of every clock gate. Repair keeps off it by the do-not-touch mark,
       which the clock tree stage lifts while the tree is built.
     - layout check ``scan chains`` and ``spares unchanged`` (``make
       check-layout``, ``make own-spares`` on the final layout); scan shift
       through every chain of both revisions (``make own-scan``) in release
       runs R52 and R54
   * - C3
     - A group is 160 to 178 um2, and a lattice that keeps every cell within
       100 um of wire needs about 260 groups, 3.2% of the scan-inserted area,
       which takes revision B's final utilization from 64.6% to about 66.3%.
       Fixed spares that no region counts take their area out of the fit
       region's room for revision B.
     - medium
     - A 150 um lattice over the unit regions, 112 groups of 196 um2 (three
       tie cells for the fanout limit), 1.62% of the scan-inserted area,
       derived in *Sizes and margins*. The groups stand between the strap
       bands and outside the pocket at the spine's east corner, and the fit
       engine's cap grows with the spares in its region.
     - revision B's global route with no congested place before detailed
       routing; the layout check's ``spare count`` and ``spare lattice``,
       which fail on ``tests/cases/flow/bad_spares.def``
   * - C4
     - A clocked scan flop takes about 3.5 uW at 120 MHz, so 115 spare flops
       add about 0.4 mW of clock power, not only leakage.
     - low
     - The plan and *Sizes and margins* say so, and sign-off's power run on
       the final netlist includes the spare flops on their clock leaves.
     - sign-off's power of release 1.2 against release 1.1 (runs R52 and R54
       against R40 and R41, in the record of release 1.2)

Revision B at 140 MHz
=====================

The speed grade of *Revision B at 140 MHz* in the specification was worked
through against revision B's constraints and records before its layout.
Rows D1 to D4 give the results.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The reset ports are bounded by the crossing bound of one core period in
       every mode. In shift and capture ``scan_mode`` takes ``rst_core_n``
       from its west pin through the bypass at the east end and back through
       the reset tree: 7.76, 7.32 and 7.70 ns from pin to register with
       recovery on earlier layouts, up to 0.62 ns over 7.142 ns. A registered
       reset copy per unit has the same bypass.
     - high
     - In the test modes the reset ports are bounded by the 40 ns test period
       less the tester's quarter, 30 ns, with the reason beside the
       constraint. Crossings between the clocks keep one functional core
       period, 7.142 ns.
     - sign-off's shift and capture setup items on the grade; the count on
       revision B's layout with every reset bound at 7.142 ns (R56: +0.664 ns,
       6.48 ns from pin to register)
   * - D2
     - The derates scale delays and not the period, so on an unchanged layout
       every path loses exactly 1.191 ns, not about 1.13 ns: revision B's
       +0.970 ns becomes -0.221 ns, and the bank loop and the accumulate loop,
       planned with about 1.2 ns in hand, keep about 0.01 ns.
     - medium
     - The cut-off is 1.191 ns, and the count classifies every endpoint of
       revision B's layout at 7.142 ns against its slack at 8.333 ns, with the
       two loops counted apart. A loop's planned fix (a registered forwarding
       select, a carry-save accumulator) is applied only where the count or a
       later layout shows it failing.
     - ``make revb140-count`` (R56: 5,841 of 5,841 functional endpoints within
       2 ps of their slack less 1.191 ns; bank loop +0.671 ns, accumulate
       loop +0.077 ns)
   * - D3
     - A per-unit reset copy that is a plain register asserts one core edge
       late, so a beat is accepted while ``rst_core_n`` is low, and the
       testbench's ``reset_core`` and ``reset_both`` fail. The testbench also
       applies fixed reset lengths, so a longer minimum would never be
       applied.
     - high
     - A unit's reset stage, if one is needed, is asserted at once by the
       synchronized reset and released on the next core edge, with the same
       ``scan_mode`` bypass. The count found the functional reset recovery
       at +0.315 ns on revision B's layout, so the grade has no reset stage,
       and its reset behaviour and minimum lengths are revision B's.
     - the testbench's ``reset_core``, ``reset_link`` and ``reset_both`` at
       7.142 ns on the RTL and both netlists, the scan shift simulation and
       the four-state reset simulation of the grade
   * - D4
     - Release 1.1 tried five multiplier regions, and revision B's global
       route ended with 175 congested places (R35). A plan that takes
       placement first for the operand select starts from a known failure.
     - medium
     - The sweep's and the pass's one-hot slot register is copied beside each
       multiplier and each accumulator (*Slot copies*), with R35 as the reason
       that placement does not close the class.
     - the grade's global route with no congested place, and sign-off's setup
       report at 7.142 ns on the multipliers' operand registers

Release 1.4
===========

The changes of release 1.4 were reviewed before its runs. Rows E1 to E4 give
the results.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Density leaves the release verdict unguarded. Without the density
       deck a relaid layout whose Metal5 falls below 25% in one window would
       end SIGNOFF PASS, and a density configuration that includes a level's
       configuration inherits that level's name.
     - high
     - Fixed in part. The density run is part of every ``make signoff`` and fails
       it on any broken rule but TM2.c. Each level's body is shared by its
       release and density configurations, and its name is set in one file.
       TM2.c's open row says that the rule is the chip's. The release run
       itself still leaves the density rules out, so the gate holds only
       through ``make signoff``.
     - each level's density run in release 1.4's ``make signoff`` on one
       commit, with TM2.c its only failing item (R90, R92, R94, R96; see
       *Release runs* in ``runs/r69_release_1_4.rst``); ``make
       density-gate-fails``, whose copy of revision A's GDS without the
       Metal5 fill of one window fails on M5Fil.h (R88)
   * - E2
     - Power settings of the layout in scripts that every revision reads
       change revision A's layout and views as well.
     - high
     - Every power setting of the layout lives in revision B's own stage
       wrapper and in the grade's. Revisions A and A1 are compared with
       release 1.2 by content.
     - ``flow/revb_stage.tcl`` and the grade's wrapper hold every setting
       of release 1.4 (reset trees, reserves), and revision A's stage
       scripts are unchanged; ``make release-hashes`` at the end of
       release 1.4's ``make signoff`` (after R96): 16 of 16 files of
       revisions A and A1 as in release 1.2
   * - E3
     - An operand hold brought over from the sweep, formed away from the
       slot copies, reopens the grade's worst class, the operand select.
     - high
     - No operand hold was made: the fit engine drew 1.6 mW of revision B's
       56.8 mW (``runs/power_revb_before.rst``), so the power patch leaves
       the fit engine alone, and the slot copies patch applies after it
       unchanged.
     - the grade's worst setup slack, at the edge bank and not in the fit
       engine, above +0.1 ns in sign-off's record run of R70 and its release
       run (R77)
   * - E4
     - "No output changes" was asserted, not shown.
     - medium
     - Valid bits and their clears take no new enable. The patch changes
       the edge unit's two files alone, so every other file is revision B's
       released RTL; the held registers hold other values between points, so
       no proof against the released RTL was made for them. Assertions show
       that a held value is never used, and the outputs are compared with
       the released RTL on every cycle.
     - the ``held_*`` assertions in every run of the locked bench on the RTL
       (sign-off's bench, release runs R75 and R77); ``make revb-held-fail``;
       ``make revb-outputs`` on the RTL and the final netlist; sign-off's
       ``rtl`` check, netlist against the patched RTL
