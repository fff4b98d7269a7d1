First whole sign-off run (layout R22)
=====================================

The whole run of ``signoff run signoff/arundo.toml`` on the routed layout of
R22 took 51 minutes at ten jobs and ended SIGNOFF FAIL with 19 checks passed.
DRC (3 of 3) and LVS (12 of 12) passed with no waiver, as did slack in every
mode and corner (57 of 57, setup +0.197 ns, hold +0.075 ns), clocks, the SDC
checks, constraints, exceptions, routing, antennas, grid, placement, macros,
coverage (96.4% of lines, 94.2% of branches) and the goals (pixel rate 2.0,
fit time 43,674 cycles).

::

    ERROR rtl          0 of 1 items passed, 13 s
            error run: yosys exited with 1: .../layout/final.v:305006: ERROR: Failed to detect
            width for identifier \tie_154!
    FAIL  parasitics   0 of 3 items passed, 324 s
            fail slow_1p08V_125C: 1505 of 76215 loaded nets have no or partial parasitics
    FAIL  electrical   27 of 28 items passed, 324 s
            fail port_buffers: 10 ports meet logic with no buffer or pad between
    PASS  slack        57 of 57 items passed, 326 s
    PASS  lvs          12 of 12 items passed, 1055 s
    OPEN  mutants      1 of 2 items passed, 1343 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  drc          3 of 3 items passed, 3049 s

The netlist checks (rtl, structure, crossings, equivalence, gate-level
simulation), power and IR drop all stopped at reading the final netlist: the
flow had given 1,659 of its own nets the names of their cells (ties, the
scan enable buffers, the early clock taps), and the netlist writer left
those nets undeclared. The same names left 1,505 nets without parasitics.
The nets now carry a suffix. On the rebuilt layout R23 (same placement and
routing) the netlist checks were run again: rtl 7 of 7, structure 6 of 6,
crossings 10 of 10 with the crossing table, equivalence 6 of 6 and
gate-level simulation 10 of 10 passed. Power, IR drop and parasitics have
not been run again, and the record check waits for a passing whole run.

============= =============== ============
check         R22 whole run   R23 --only
============= =============== ============
rtl           error           pass
structure     error           pass
crossings     error           pass
equiv         error           pass
gatesim       error           pass
power, ir     error           not run
parasitics    fail (1,505)    not run
electrical    fail (10 ports) not run
============= =============== ============
