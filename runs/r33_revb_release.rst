R33: revision B's release run
=============================

``make signoff-revb`` on a clean checkout of commit a293aa2 rebuilt revision
A from synthesis to GDS, then revision B from revision A's final database
(its layout is R32's), and ran ``signoff run signoff/arundo_revb.toml
--release`` with eight cores. It ended ``SIGNOFF PASS arundo_revb: 32 passed;
not applicable: levels, faults`` in 27 minutes, and the project's own checks
passed after it, with revision B's utilization target and the checks that
hold its grid and pins to revision A's.

::

    PASS  frozen       4 of 4 items passed
    PASS  bench        9 of 9 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        57 of 57 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS arundo_revb: 32 passed; not applicable: levels, faults
    PASS utilization: 55.9% for 56 +/- 2%
    grid as revision A's: PASS
    pins as revision A's: PASS

The run before it, on commit 4be61e8, had failed only its record check,
because the goal figure ``final_utilization_pct`` was missing from
``runs/signoff.csv``. A run of the placement and goals checks with
``--record`` wrote it, and the release run was repeated.

Figures: setup +0.335 ns, hold +0.066 ns, 53.9 mW, 0.27% and 0.23% static
drop, 2.000 pixels a cycle and 43,866 fit cycles with the bounds active, and
66,315 cells from synthesis.
