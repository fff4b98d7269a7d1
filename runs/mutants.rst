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
