R97 to R104: release 1.5, the held-value checks in a core reset and the size target
===================================================================================

Release 1.5 changes no layout. Revision B's and the grade's RTL take a reset input into the
offset dividers for their held-value checks alone, the locked limits plan 31,000 cells again, and
the ``scan_en`` figures of revision B and the grade get a run of their own. The builds below were made
on a new machine from an empty build folder at commits ``c05f892`` to ``0b44b36``.

Held-value checks cut by a core reset
-------------------------------------

``held_terms``, ``held_step`` and ``held_result`` in ``edge_offset`` are sampled at the falling edge
of ``clk_core`` and had no reset disable. A core reset asserted while the clock is low clears the
edge unit's ``stage_valid`` at once, so ``pipe_enable``, the dividers' ``advance``, falls and the
stage gates stay shut at the next rising edge. A check whose antecedent was sampled true at the
falling edge before then fails one falling edge later, although the stage it names is never read.
The edge unit's own held-value properties carry ``disable iff (!rst_n)`` and do not fire. These three
are the only held-value properties of revision B's and the grade's RTL without it.

The edge unit now passes ``rst_n`` into ``edge_offset``, where it drives no logic, and the three
properties take ``disable iff (!rst_n)`` (``eco/revision_b_power.patch``).

The run ``reset_low`` of the edge unit's bench streams 12 rows of noise around 200 at threshold 0,
cuts the frame on the first beat of row 12 and asserts the reset 1 ns after a falling edge, from 12
cycles before to 3 cycles after the cut beat reaches the edge unit, in 16 tries. In 15 of them
divider stages held candidates and the pipeline was advancing. The noise case's frames then
stream and are compared with the model. The top-level testbench is locked, so the run went into the
edge unit's bench. A run of the same stimulus added to a copy of the top-level testbench (12 lines of
sky, edge threshold 0, a cut on beat 0 of line 12 and a reset in the low phase 0 to 15 cycles later)
fired the checks at all 16 resets on the unmended RTL of both levels and passed on the mended RTL
and on revision A, in Verilator and in the simulator. That copy was not kept.

=====================================  ===============================  ==========================
``reset_low``                          Verilator                        simulator
=====================================  ===============================  ==========================
revision B, unmended                   fail, first try (held_result)    fail (held_terms, held_step)
the grade, unmended                    fail, first try (held_result)    not run
revision B, mended                     pass, 15 passed                  pass
the grade, mended                      pass                             pass
revision A (``rtl/``), every run       pass                             not run
=====================================  ===============================  ==========================

::

    [55429000] %Error: edge_offset.sv:167: Assertion failed in tb_edge.u_edge_unit.u_odd_offset.held_result: 'assert' failed.
    ERROR: .../rtl/edge_offset.sv:71: [ProcAssertFail] concurrent assertion failed
    ERROR: .../rtl/edge_offset.sv:131: [ProcAssertFail] concurrent assertion failed

``make revb-reset-low-fail`` removes the disable from a copy of revision B's checks
(``tests/cases/own/held_checks_without_reset.patch``) and must see ``reset_low`` fail on a held-value
check. It did, and ``make revb-held-fail`` still fails on its shut gate.

The netlists did not change. Synthesis of the unmended and the mended RTL gave byte-identical
netlists for revision B (66,596 cells) and the grade (66,827). Revision B and the grade were then
built from the mended RTL to GDS and views, and ``flow/release_hashes.py`` found all 16 files equal to
``runs/release_1_4_hashes.txt``. The equivalence stage proved the placed netlists of both equal to
the mended RTL (``EQUIVALENT``, 224 load-only cells let off in each). Revisions A and A1 were built
the same way and equal release 1.2 (16 of 16).

R97: the size check at 31,000 planned cells
-------------------------------------------

The locked limits plan 31,000 cells again, where they had given 62,000. Sign-off's size check allows
1.5 times the plan, buffers and ties aside. It ran alone on each level's synthesized netlist, first
without and then with the rows that ``signoff/pending`` now holds.

::

    arundo           FAIL  size  fail cells: 58048 cells (at most 46500), buffers and ties aside; 31000 planned
    arundo_reva1     FAIL  size  fail cells: 58070 cells (at most 46500), buffers and ties aside; 31000 planned
    arundo_revb      FAIL  size  fail cells: 63940 cells (at most 46500), buffers and ties aside; 31000 planned
    arundo_revb_140  FAIL  size  fail cells: 64942 cells (at most 46500), buffers and ties aside; 31000 planned
    with the pending rows: OPEN size, SIGNOFF PARTIAL on each level

==================  ==================  ==================  ===============
level               cells, size check   synthesized cells   times the plan
==================  ==================  ==================  ===============
revision A          58,048              60,445              1.87
revision A1         58,070              60,414              1.87
revision B          63,940              66,587              2.06
the grade           64,942              66,818              2.09
==================  ==================  ==================  ===============

The cause is the units' data, as *Size* under *Sizes and margins* in the specification gives it,
and no function is cut to meet the figure. Every level's release run therefore fails on size, and
its density run is open on it. Continuous integration now also runs sign-off's early checks on the
synthesized netlists of revisions A1 and B (each SIGNOFF PARTIAL, 4 passed, about 110 s). The same
target failed (make exit 2) while a copy of the testbench differed from the locked one.

R98: ``scan_en`` on the release layouts of revision B and the grade
-------------------------------------------------------------------

``make revb-scan-enable-timing`` and ``revb140-scan-enable-timing`` on R69 and R70, one corner a
session on the flow's parasitics, in capture mode against the 40 ns test clock.

::

    revision B   scan_en: slow corner, 15518 test enable pins
                 scan_en: slow setup clk_link, slack 21.136 ns, arrival 18.470 ns at u_link_if.u_config_fifo.g_entry[7].entry_q[9]$_DFF_P_/SCE
                 scan_en: slow setup clk_core, slack 22.528 ns, arrival 18.683 ns at u_cfg_regs.staging_body[182]$_DFF_PP0_/SCE
                 scan_en: fast hold clk_core, slack 0.356 ns, arrival 1.368 ns at u_fit_engine.g_multiplier[0].u_multiplier.high_q[24]$_DFF_PP0_/SCE
    the grade    scan_en: slow corner, 15556 test enable pins
                 scan_en: slow setup clk_link, slack 21.303 ns, arrival 18.270 ns at u_link_if.u_config_fifo.g_entry[12].entry_q[18]$_DFF_P_/SCE
                 scan_en: slow setup clk_core, slack 21.736 ns, arrival 19.592 ns at spare_72_flop/SCE
                 scan_en: fast hold clk_core, slack 0.403 ns, arrival 1.340 ns at u_fit_engine.g_multiplier[2].u_multiplier.a_q[17]$_DFF_PP0_/SCE

=================  ==========================  ===========================
figure             revision B, R50 (1.3)       revision B, R69 / grade, R70
=================  ==========================  ===========================
test enable pins   15,496                      15,518 / 15,556
setup, slow        +19.6 ns                    +21.1 ns / +21.3 ns
hold, fast         +0.573 ns                   +0.356 ns / +0.403 ns
=================  ==========================  ===========================

The integration notes had kept revision B's row of layout R50. Its hold figure was 0.217 ns above
that of the delivered layout, whose power patch added gates with ``scan_en`` as their test enable.

Release runs at 31,000 planned cells
------------------------------------

Whole release runs of sign-off on the layouts rebuilt above, one at a time, on commit ``0b44b36``
with the locked files compared (``lock`` passed in each). Each failed on size alone.

::

    R99   SIGNOFF FAIL arundo_revb (not signed off): 32 passed; failed: size; not applicable: levels
    R100  SIGNOFF FAIL arundo_revb_140 (not signed off): 32 passed; failed: size; not applicable: levels
            fail cells: 64942 cells (at most 46500), buffers and ties aside; 31000 planned [open: missed: ...]
    R101  SIGNOFF FAIL arundo (not signed off): 31 passed; failed: size; not applicable: frozen, levels
    R102  SIGNOFF FAIL arundo_reva1 (not signed off): 32 passed; failed: size; not applicable: levels

Every other figure equals release 1.4's (R93, R95): revision B's setup slack +1.010 ns, hold
+0.084 ns, 45.86 mW, 0.37% IR drop and 65.59% final utilization, with 96.8% of lines and 94.8% of
branches and 27 of 30 mutants (18 of 20 in control); the grade's +0.384 ns, +0.097 ns, 53.89 mW,
0.27% and 65.97%, with 96.9%, 94.9% and 26 of 30 (18 of 20), its survivors 0, 7, 17 and 21 as at
1.4. Revisions A and A1 give release 1.4's figures too (R89, R91): +0.687 and +0.683 ns, +0.0999 ns,
55.43 and 55.44 mW, 96.6% and 94.3%, 27 of 30 (17 of 20). The ``record`` check passed in all four,
so the rows of ``runs/signoff.csv`` stand. The bench's runs
took 48 s (B) and 45 s (the grade) against sign-off's 40 s, which sign-off notes and does not fail
on. Both benches ran while nothing else ran on the machine, and the same runs had taken about 35 s
at 1.4. The project's own checks of both levels passed (``make revb-own-checks`` and
``revb140-own-checks``, the grade's slot copies included), run beside the grade's release run once its
bench had passed. Revision A's and A1's runs shared the machine with a run of continuous
integration held to four cores. Their own checks passed after the runs (``make -k own-checks`` and
``make reva1-own-checks``), and ``make release-hashes`` then found revisions A and A1 equal to release
1.2 and revision B and the grade equal to ``runs/release_1_4_hashes.txt`` (16 of 16 each).

The density runs of revision B and the grade ran again at the new limits after the release runs,
one at a time, revision B's beside a run of continuous integration held to four cores. Each drc
passed every rule of the deck but TM2.c, the chip's rule, and size and TM2.c are the only open items.

::

    R103  SIGNOFF OPEN arundo_revb_density (not signed off): 31 passed; open: size, drc; not applicable: levels
    R104  SIGNOFF OPEN arundo_revb_140_density (not signed off): 31 passed; open: size, drc; not applicable: levels
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1214.16, 763.56) in arundo [open: ...]

Revisions A's and A1's density runs were not run again, since their layouts equal release 1.2's and
only the size limit changed. Under the new limits each would hold the size miss open beside TM2.c.
