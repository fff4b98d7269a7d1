R67 and R68: power of revision B and the grade, and the edge pipeline held between maxima
=========================================================================================

Where the power goes
--------------------

Sign-off's power run on the workload at the typical corner gives revision B (layout R50) 56.83 mW and
the grade (R62) 64.93 mW. ``flow/power_table.py`` splits both by kind, by unit and by register group,
over the whole workload and over two windows of it, frame 1's stream with the fit engine idle and
frame 1's fit with no pixel arriving (``signoff/windows``). The tables are ``runs/power_revb_before.rst``
and ``runs/power_revb_140_before.rst``. For revision B:

========================  ========  ========  ========
figure, mW                whole     stream    fit
========================  ========  ========  ========
total                     56.83     59.16     40.64
macros                    15.41     16.10     0.98
registers                 23.53     24.66     19.52
clock network             10.30     10.09     11.60
logic                     7.59      8.32      8.54
``u_edge_unit``           13.64     15.74
clock tree of clk_core    9.66      9.46      10.80
========================  ========  ========  ========

The edge unit is the largest consumer, a quarter of the total. Its edge queues' 2,880 entry bits draw
2.52 mW with their clocks stopped, because the shared arrival bus toggles on 18% of cycles and every
toggle moves the open master latches of 64 entries. Its two offset dividers load all 244 of their flops on
every beat (3.6 mW), though a candidate comes on one beat in a few thousand. The SRAMs draw 15.4 mW and
follow the access count, which the row windows already keep at one access a beat. The fit engine draws
1.6 mW over the whole workload, so its operand selects were left alone, and the grade's slot copies
are untouched.

The edge pipeline held between maxima
-------------------------------------

``eco/revb_power/edge_holds.patch`` gives each stage of both offset dividers, the products, the
coordinates and the two queue arrivals a clock gate of its own, hung off the core clock and opened only
by the candidate bit that reaches that stage. The candidate and valid bits keep their clocks, so no
valid bit takes a new enable. Each held stage carries an assertion that a stage read with its
candidate bit holds the value an ungated register would hold.

Both levels were laid out with the patch from revision A's final database at 4 threads, with the gate
on congested places before detailed routing raised to 20, as experiments (R67 revision B, R68 the
grade). Sign-off's power run on each:

==========================  ==============  ==============  ==============  ==============
figure                      B, R50          B, R67          grade, R62      grade, R68
==========================  ==============  ==============  ==============  ==============
workload power, mW          56.83           45.82           64.93           53.46
registers, mW               23.53           16.20           27.35           18.70
clock network, mW           10.30           8.41            10.94           9.89
logic, mW                   7.59            5.80            8.67            6.90
macros, mW                  15.41           15.41           17.97           17.97
``u_edge_unit``, mW         13.64           4.60            15.78           5.31
target, mW                  51.1            51.1            58.4            58.4
global route, congested     0               8               0               0
flow setup at the end, ns   \+0.892         \+0.396         \+0.151         \+0.410
flow hold at the end, ns    \+0.096         \+0.084         \+0.103         \+0.093
cells                       88,365          88,484          92,183          93,201
==========================  ==============  ==============  ==============  ==============

The patch alone brings revision B 19.4% and the grade 17.7% below their figures, past both targets. The
after tables are ``runs/power_revb_r67.rst`` and ``runs/power_revb_140_r68.rst``.

What failed or was not run
--------------------------

The held-step assertion of the offset divider's second stage fails in the simulator that sign-off's
bench uses, in every run of revision B's bench, the first time between 18.7 us and 3.65 ms. Split into
its terms, only the remainder differs, and it differs as if the second stage had loaded the first
stage's value from after the same edge: 0x268 where the value ahead of the edge gives 0x134, in the
saturation run at 82.768 us. Taking the candidate bits off their gated clock onto the core clock with the
advance as a data enable changed nothing. The first stage's assertion, which reads the terms register
in the same way, never fails. The project's output comparison with revision B's released RTL passes the
saturation run on the patched RTL in the team's simulator. The cause is not found yet, so the patch is
kept out of revision B's sources (``eco/*.patch``) until it is, and no level takes it. R67 and R68 were made with the patch copied into ``eco/``. Their layouts are experiments at 4
threads. R67's global route had 8 congested places, and neither layout has run sign-off's timing.
The balanced reset tree, the safe gates of status counters and the slew target of the clock tree were
not applied yet.
