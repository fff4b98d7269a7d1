R04 to R06: outline and regions from the whole RTL
==================================================

Outline
-------

The first synthesis of the whole RTL gave 67,225 cells and 14,159 registers, where the plan has about
31,000 cells and 8,500 flops. The fit engine alone holds 3,513 registers and some 32,000 cells (planned
10,500). As scan flops the cells take 1.402 mm2, so the planned core of 2060 x 1289 um came to 85.8%
beside the macros and global placement stopped at 142% of the capped rows (R04). The outline was
recomputed from that netlist at 52%: 1.402 / 0.52 + 1.022 = 3.717 mm2, 2439.36 x 1523.34 um (5,082 sites
by 403 rows). The macro rows keep their places from the west edge, so the east strip beside the star
list grew from about 270 um to 650 um.

Density caps alone
------------------

With only the density caps (R05), setup missed by 4.69 ns. The bank pipelines went where the fit engine
and edge unit pulled them, not to their macros: the registers of bank 0, whose macro stands at y = 1343
um, were placed around y = 575 um, so every A_DOUT crossed the spine. The star unit spread from the line
buffers' pins to the star list at the east edge (x from 1072 to 2314 um).

==================================== ========== ===========
Worst endpoints (R05)                Worst ns   Failing
==================================== ========== ===========
u_star_unit from u_line_buffer       -4.690     70
u_fit_engine within                  -2.090     195
u_edge_unit within                   -1.380     18
bank read_word from their macros     -0.610     about 60
==================================== ========== ===========

Unit regions
------------

Each unit's registers now go to their planned region, and every other cell takes the unit of most of
its neighbours, in waves outward from the registers. In R10, 67,972 of the 67,982 movable cells were
labelled in 7 waves. The placer closes a region that holds cells to every other cell, so the regions
tile the core less a 20 um band along its edges for port buffers. The bank pipelines stand in a 50 um
band in front of their macros' pins.

The fit engine's 0.51 mm2 did not fit its first region under the 52% cap: the placer stopped at 101.5%
of the capped rows (R06). Moving the boundary between the pixel side and the fit engine in the south
band from 705 um to 640 um from the core's west edge made room (R07). The regions of R10 held:

================ ============ ================== =====
Region           Cells        Area um2           Cap
================ ============ ================== =====
fit              32,206       510,596            52%
north            17,409       437,298            70%
link             5,708        234,836            70%
south            10,174       179,736            70%
each bank        533 to 689   16,596 to 18,164   70%
================ ============ ================== =====

What was not checked
--------------------

The 52% cap holds the fit engine at the limit with no room left for revision B's 8%: the outline
follows from the whole netlist at 52%, so every other region sits above 52% to make up for it. Once the
RTL is frozen the outline must be recomputed, and the fit engine's share of it decided.
