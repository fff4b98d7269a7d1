Mutants on the first passing testbench
======================================

Sign-off's mutation check first failed before drawing any mutant: the
workload did not pass on the RTL as that check reads it. Its reading of the
fit engine dropped the odd parity's bank requests, which were written as a
part-select indexed by the scan's low bit in a combinational block, so half
the points were lost and every fit result differed (status 0x2620 against
0x4C20 in the fit unit bench). The requests now have one branch per parity,
and the fit unit bench passes on both readings.

The check then drew 30 mutants over all modules and 20 in control logic.
With the bench's five runs alone it caught 23 of 30 (76.7%). With the
back-pressure, star, sector, configuration and texture runs added as an extra
bench it caught 24 of 30 (80%), against 85% required. Control logic met its
bar (85% against 70%).

======  ========================================================================
mutant  survivor
======  ========================================================================
0       ``fit_sweep.sv``: a constant of the normalizing shift, bit 3 inverted
8       ``fit_engine.sv``: bank 0's write data taken from the sweep in every state
9       ``fit_normalizer.sv``: one sign-change flag of the scalar normalizer stuck at 0
10      ``star_unit.sv``: bit 0 of the background threshold stuck at 1
19      ``fit_chain.sv``: a data chain of the sweep without reset
20      ``sync_2ff.sv``: bit 1 of the result FIFO's read pointer stuck at 0 on the write side
104     ``fit_engine.sv``: a frame record's error flag without reset (control)
106     ``grad_unit.sv``: the column register of the gradient loaded without a beat (control)
======  ========================================================================

Mutant 8 only shows when a fit ends at its pass limit and a later frame
fills the same buffer: the last pass then leaves stale valid words. The
sector case now stops every fit at three passes, so its eight frames refill
both buffers after such a pass, and the whole sign-off run that followed
caught it: 25 of 30 (83.3%). The others still need tests: mutant 10 a
star whose brightest corner equals the background threshold, mutant 20 a
result FIFO full while the reader drains, and mutants 0 and 9 lines of sight
whose lengths reach those shift values. The miss stands in the open items
with its figure.

Tests for the last five survivors
=================================

Each survivor got a test of its own inside the existing runs, which stay at
twelve. Sign-off's mutation check on the tests of commit a4c15b0 then caught
29 of 30 (96.7%), and 25 of 30 (83.3%) with the bench's five runs alone. In
control logic it caught 18 of 20 (90%), where mutants 104 and 106 still
survive. The draw was the same as before.

======  =====================  ==================================================
mutant  caught by              test
======  =====================  ==================================================
0       ``config``             second frame with a line of sight of 1,536 units
9       ``framing``            convergence word of five bits in the horizon case
10      ``reset_link``         star with its brightest corner on the background
                               threshold in the horizon case
20      ``backpressure``       slow drain of the held packet
19      survives               none possible, see below
======  =====================  ==================================================

Mutant 10 needs a star whose brightest corner equals an even background
threshold. The horizon case now holds one above its first star, with the flux
chosen so that the pixel below and to the right of the centre is exactly
1,000. The star unit must reject it, and a threshold one higher would list
it. It lies in every probe of the reset runs and in the first four frames of
the framing run, so the bench catches this mutant on its own.

Mutant 9 needs a rounding from a five-bit integer, which only a load of a
small configuration word or accumulator gives. The horizon case now asks for convergence
at 8e-5, whose word is 27, and its fit converges after three passes. With the
mutant the word converts to a negative threshold, so the fit runs all eight
passes.

Mutant 20 makes the write side of the result FIFO see the read pointer three
or one ahead when the read pointer is 4 or 5 modulo 8, and so overwrite
unread words once the FIFO is full. The long hold of the backpressure run
stops the reader at 41, where the pointer is read correctly. The run now
takes the rest of the held packet one word every 17 link cycles, so the
packer fills the FIFO again after each word. Once the reader stands at 44 the
mutant overwrites unread words, and the packet ends sixteen words early.

Mutant 0 needs a line of sight whose largest component lies below 2^11
sweep units. Within the specified ranges (focal lengths of 256 px and more,
semi-axes from 1/256 to 256 units and a rotation for the attitude) every line
of sight is at least 2^15 units long, so no physical scene reaches it. The
config case therefore has a second frame fitted with a needle-shaped body of
semi-axes 1/128, 1/128 and 87,381 units along the optical axis, an identity
attitude, light along +x, a focal length of 1,024 px and the principal point
on one of the frame's limb points. That makes the composed matrix exact, and
the limb point's line of sight is (0, 0, 1,536). The mutant normalizes it by
41 places in place of 33, which leaves nothing of it, and the point's unit
vector becomes zero. The fit of that frame means nothing, but the design and
the model agree on it word for word.

Mutant 19 leaves the chain of upper-half flags in the sweep without reset.
That chain only shifts in sweep periods, and the stage that a point's Newton
step reads was loaded from the same point's seed earlier in the same sweep.
A value left from before the sweep reaches only the slots ahead of the first
point, whose words are never written, so at most it changes the data pins of
the edge-list macros while they are idle. No input can show it at a port.
Sign-off did not set it aside, so it stays a survivor, and it passed every
run of the bench and of the extra bench.

Mutants at a release
====================

At a release the mutation and coverage checks count only the five runs of
``design.json``. Sign-off refuses ``--release`` together with ``--only``, so
we ran the design, bench, mutant and coverage checks on a copy of the
sign-off configuration without its extra bench (run ``release1``, tests of
commit 184ea03). The draw was the same as before.

.. list-table::
   :header-rows: 1

   * - figure
     - main bench alone
     - bar
   * - mutants over all modules
     - 27 of 30 (90%)
     - 26 of 30
   * - mutants in control logic
     - 17 of 20 (85%)
     - 14 of 20
   * - lines
     - 96.6% (2,196 of 2,273)
     - 90%
   * - branches
     - 94.3% (1,082 of 1,148)
     - 90%
   * - wall time of the five runs in the bench check
     - 25.7 s
     - 40 s

Mutant 20 is now caught by the workload, which drains its first packet one
word every 17 link cycles once the result FIFO is full, so the FIFO is full
at every read pointer value in turn. Mutant 6 is caught by the workload as
well. A local copy of that mutant also failed the workload before its second
frame and its sky changed, so the earlier release figure of 25 may have
counted it as missed only because an extra run caught it first. That was
not checked on the old tests.

These survive the main bench:

======  =====================  ==================================================
mutant  caught by              why the main bench misses it
======  =====================  ==================================================
0       ``config``, extra      needs a fitted frame with a line of sight
                               of 1,536 units, a full frame of its own
8       ``sectors``, extra     needs a third fitted frame in a buffer whose
                               last fit ended at its pass limit
19      none                   no input can show it, see above
104     none                   as before
106     none                   as before
107     ``sectors``, extra     needs two candidates on one scan in bank 3
                               where the later one must lose
======  =====================  ==================================================

With the extra bench counted, as outside a release, the same tests catch 29
of 30 and 18 of 20 (run ``full1``, tests of commit 1f0ed2b), and the runs
named above catch mutants 0, 8 and 107.

The workload's two frames fill buffers A and B once each, and the framing
run fits only one frame, which converges and so ends with a bank sweep.
Catching mutant 8 or mutant 0 in the main bench would take one more fitted
frame, about 7 seconds, which would leave no margin under the 40 seconds
when the machine is loaded.

The grade's survivors at release 1.4
====================================

Sign-off's mutation check on the grade's sources of commit ``3d85ca4``
(``--only design,bench,mutants``, outside a release, so that the extra
bench counts as well) drew the same mutant 17 as release run R77 and
caught 26 of 30 with the main bench alone and 18 of 20 in control logic.
Two mutants survived both benches:

======  ==========================================================================
mutant  survivor
======  ==========================================================================
17      ``fit_pass.sv``: bit 0 of the first operand select's slot copy
        (``u_pass.g_operand_slot[0].operand_slot_hot[0]``) stuck at 1
21      ``fit_chain.sv``: the sweep's chain of upper-half flags without reset,
        revision A's mutant 19 (see above)
======  ==========================================================================

Mutant 17 changes the first multiplier's operands only in cycles in which
none of the slots that it serves is hot: the copy's bit 0 belongs to the
lowest product in the multiplier's loop, which every later hot slot
overrides, so in every slot that a consumer takes the same operands are
selected as before. The product of the other cycles is taken by no
consumer, and no run of either bench shows the mutant at a port.

Its test is ``make revb140-slot-copies``, which binds a comparison of each
of the grade's 14 slot copies with ``slot_hot`` into the sweep and the
pass and runs the workload, framing and saturation runs on the grade's RTL
in the simulator. On ``tests/cases/own/slot_copy_stuck.patch``, which holds
that bit at 1 as the mutant does, the workload's outputs pass and the
comparison fails (``make revb140-slot-copies-fail``). Sign-off's mutants run
on a flattened copy of the RTL, in which the bind file finds neither the
sweep nor the pass, so the test does not enter sign-off's figure, which
stays at 26 of 30.
