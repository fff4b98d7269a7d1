R34 to R37: release 1.1 layouts
===============================

Release 1.1 keeps the RTL, the outline, the pins, the pin order and the
power grid of release 1.0, and changes the flow in five places. R34 and R35
were attempts that stopped at global routing; R36 is revision A's layout and
R37 revision B's, made from R36's database.

Corner parasitics
-----------------

The flow used the platform's nominal wire values at every corner, while
sign-off reads the slow corner with the kit's extraction capacitance times
1.12 and the fast one times 0.88, and takes each via cut's resistance from
the technology LEF (20 ohm on ``Via1`` to ``Via4``, where the platform's
values give 2 ohm). ``flow/parasitics.tcl`` now sets both for the estimates
of every stage, and ``extract_corners`` writes one nominal SPEF after
routing and scales it for each corner. On R28, the layout of release 1.0,
the flow then read setup +0.495 ns and hold +0.066 ns against sign-off's
+0.513 and +0.070, where the nominal values had given +0.763 and +0.081.
Revision B's 0.7 ns setup margin is gone, and repair works to the margins
derived in the specification (*Sizes and margins*).

Slews on the worst paths
------------------------

The constraints hold data nets to 0.8 ns on ``clk_core`` and 1.6 ns on
``clk_link``, a tenth of each period, and repair keeps 10% in hand. R28 had
4,669 pins over the ``clk_core`` limit at the slow corner, up to 2.1 ns. The
routed layout gets a repair stage of its own (``flow/eco.tcl``), first in
capture mode, where ``scan_en`` is timed (sign-off's capture mode found 139
clock-gate and scan-flop enable pins at up to 1.49 ns on a layout repaired
only in functional mode), then in functional mode for slews and hold. A
session repeats on its own result while a slew is over its limit; revision
B's capture session needed two. Make stops on any slew or routing violation
left.

The operand select of the shared multipliers was limited by where its parts
stood. Multiplier 0, which also takes the scalar unit's operands, sat beside
the scalar unit in the east column and multipliers 1 and 2 at the south
band's west end, about 900 um apart, while the sweep and pass registers that
feed all three lay between them. R34 held the three multipliers to a region
of their own in the band's east end. It brought the global route's setup
from +0.165 to +0.686 ns on revision A, but every operand wire then crossed
the region's west edge, which ended five places over capacity (85 with a
narrower region at 70% density); revision B, with its denser fit engine, ended 175
over (R35). A region over the spine's east end left 469 and one in the east
column 1,928. The region was dropped. The long wires of the select are now
buffered and its gates sized by the slew limit.

Congestion
----------

With the corner parasitics and the slew limit, both revisions' global routes
ended with one place over the reserved capacity, at the same gcell
(1785.6, 756.0), where north-south routes pass the south-east corner of the
spine's upper row. The nets there ran from cells in the pocket below that
row (east of the shorter lower row) to the north band, round the corner. The
pocket now belongs to no unit region. The other hot spots lay under the
TopMetal1 straps at 1229.6 to 1429.6 um in the fit engine's south band,
where each rail's via stack takes Metal3 and Metal5 tracks; an 8 um band
under every strap in the fit region is now held to 30% density during global
placement, and the fit cap rises from 52% to 58% to keep the region's room.
Both revisions' global routes now end with no congested place, and
revision B's exception (four places) is gone.

============================== ========== ========== ========== ==========
figure, flow                   R34 (A)    R35 (B)    R36 (A)    R37 (B)
============================== ========== ========== ========== ==========
congested places, global       5          175        0          0
setup, global route            +0.686     +0.612     +0.633     +0.575
setup, final                   not routed not routed +1.101     +1.025
hold fast, final               not routed not routed +0.095     +0.087
slews over limit, final        not routed not routed 0          0
routed repair cells            not routed not routed 353        426
DRC after routing              not routed not routed 0          0
============================== ========== ========== ========== ==========

Flow against sign-off
---------------------

The tables give the worst setup and hold slack of each mode and corner as
the flow reads it (``make mode-timing``, one mode and corner a session, on
the flow's own extraction) and as sign-off reads it, with the difference as
a share of the clock period (8.333 ns in functional mode, 40 ns in the test
modes). Before is release 1.0 (layouts R28 and R32, against release runs R31
and R33), with the flow's nominal wire values; after is release 1.1
(layouts R36 and R37, against the record runs on them).

Revision A, before (R28):

======= ====== ========== ============== ========== ========= ============= ========== ============== =============
mode    corner flow setup sign-off setup difference flow hold sign-off hold difference setup % period hold % period
======= ====== ========== ============== ========== ========= ============= ========== ============== =============
func    slow   +0.763     +0.513         +0.250     +0.167    +0.215        -0.048     +3.00          -0.58
func    typ    +3.477     +3.485         -0.008     +0.114    +0.135        -0.021     -0.10          -0.25
func    fast   +4.239     +4.307         -0.068     +0.081    +0.070        +0.011     -0.81          +0.13
shift   slow   +0.749     +0.574         +0.175     +0.253    +0.281        -0.028     +0.44          -0.07
shift   typ    +3.599     +3.581         +0.018     +0.155    +0.142        +0.013     +0.04          +0.03
shift   fast   +5.162     +5.198         -0.036     +0.082    +0.070        +0.012     -0.09          +0.03
capture slow   +0.749     +0.574         +0.175     +0.253    +0.281        -0.028     +0.44          -0.07
capture typ    +3.599     +3.581         +0.018     +0.155    +0.142        +0.013     +0.04          +0.03
capture fast   +5.162     +5.198         -0.036     +0.082    +0.070        +0.012     -0.09          +0.03
======= ====== ========== ============== ========== ========= ============= ========== ============== =============

Revision A, after (R36):

======= ====== ========== ============== ========== ========= ============= ========== ============== =============
mode    corner flow setup sign-off setup difference flow hold sign-off hold difference setup % period hold % period
======= ====== ========== ============== ========== ========= ============= ========== ============== =============
func    slow   +1.101     +1.115         -0.014     +0.270    +0.267        +0.003     -0.17          +0.04
func    typ    +3.867     +3.887         -0.020     +0.170    +0.164        +0.006     -0.24          +0.08
func    fast   +4.225     +4.229         -0.004     +0.092    +0.091        +0.001     -0.05          +0.01
shift   slow   +0.974     +1.017         -0.043     +0.270    +0.267        +0.003     -0.11          +0.01
shift   typ    +3.852     +3.877         -0.025     +0.178    +0.177        +0.001     -0.06          +0.00
shift   fast   +5.440     +5.452         -0.012     +0.092    +0.091        +0.001     -0.03          +0.00
capture slow   +0.974     +1.017         -0.043     +0.270    +0.267        +0.003     -0.11          +0.01
capture typ    +3.852     +3.877         -0.025     +0.178    +0.177        +0.001     -0.06          +0.00
capture fast   +5.440     +5.452         -0.012     +0.092    +0.091        +0.001     -0.03          +0.00
======= ====== ========== ============== ========== ========= ============= ========== ============== =============

Revision B, before (R32):

======= ====== ========== ============== ========== ========= ============= ========== ============== =============
mode    corner flow setup sign-off setup difference flow hold sign-off hold difference setup % period hold % period
======= ====== ========== ============== ========== ========= ============= ========== ============== =============
func    slow   +0.814     +0.335         +0.479     +0.144    +0.194        -0.050     +5.75          -0.61
func    typ    +3.587     +3.569         +0.018     +0.103    +0.123        -0.020     +0.22          -0.24
func    fast   +4.191     +4.265         -0.074     +0.073    +0.066        +0.007     -0.89          +0.09
shift   slow   +1.949     +1.721         +0.228     +0.206    +0.226        -0.020     +0.57          -0.05
shift   typ    +4.314     +4.288         +0.026     +0.125    +0.147        -0.022     +0.07          -0.05
shift   fast   +5.690     +5.739         -0.049     +0.077    +0.066        +0.011     -0.12          +0.03
capture slow   +1.949     +1.721         +0.228     +0.206    +0.226        -0.020     +0.57          -0.05
capture typ    +4.314     +4.288         +0.026     +0.125    +0.147        -0.022     +0.07          -0.05
capture fast   +5.690     +5.739         -0.049     +0.077    +0.066        +0.011     -0.12          +0.03
======= ====== ========== ============== ========== ========= ============= ========== ============== =============

Revision B, after (R37):

======= ====== ========== ============== ========== ========= ============= ========== ============== =============
mode    corner flow setup sign-off setup difference flow hold sign-off hold difference setup % period hold % period
======= ====== ========== ============== ========== ========= ============= ========== ============== =============
func    slow   +1.025     +1.052         -0.027     +0.266    +0.262        +0.004     -0.32          +0.05
func    typ    +3.741     +3.739         +0.002     +0.166    +0.162        +0.004     +0.03          +0.05
func    fast   +4.207     +4.202         +0.005     +0.095    +0.096        -0.001     +0.06          -0.01
shift   slow   +0.626     +0.635         -0.009     +0.294    +0.298        -0.004     -0.02          -0.01
shift   typ    +3.584     +3.582         +0.002     +0.174    +0.175        -0.001     +0.01          -0.00
shift   fast   +5.202     +5.199         +0.003     +0.095    +0.096        -0.001     +0.01          -0.00
capture slow   +0.626     +0.635         -0.009     +0.293    +0.298        -0.005     -0.02          -0.01
capture typ    +3.584     +3.582         +0.002     +0.174    +0.175        -0.001     +0.01          -0.00
capture fast   +5.202     +5.199         +0.003     +0.095    +0.096        -0.001     +0.01          -0.00
======= ====== ========== ============== ========== ========= ============= ========== ============== =============

Before, the flow read functional setup at the slow corner 0.25 ns (3.0% of
the period) too high on revision A and 0.48 ns (5.8%) on revision B, where
sign-off's extra 12% of wire capacitance fell on the long operand wires.
After, every difference is under 0.35% of the period. The remaining ones
come from the two extraction engines, since the flow's router extracts the
routes itself and sign-off extracts them with OpenROAD.

What limits the slack now
-------------------------

Revision A's worst setup path in functional mode is still the operand select
of multiplier 0, from the sweep's slot register to ``a_q[7]``, but at
+1.115 ns in place of +0.513 ns. It now runs through 25 sized and buffered
cells, none slower than 0.51 ns, where R31's path lost 1.85 ns in one
``nand4_1`` with a 1.7 ns input edge. The block's worst setup slack,
+1.018 ns, is now the test modes' reset recovery, from ``rst_core_n`` through
46 stages of the reset's buffer tree to the row window's registers, against
the 8.333 ns bound of the reset's crossing. The worst paths of release run
R38, written by ``flow/worst_paths.py``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - start
     - end (group)
     - slack
     - launch clock, data (cells), capture clock, check, uncertainty, CRPR
     - largest data stages
   * - func, slow
     - ``u_fit_engine.u_sweep.slot_hot[3]$_DFFE_PP0P_``
     - ``u_fit_engine.g_multiplier[0].u_multiplier.a_q[7]$_DFF_PP0_`` (clk_core)
     - +1.115
     - 2.42, 6.54 (25), 2.23, setup 0.42, 0.25, 0.18
     - sg13g2_inv_1 0.51, sg13g2_a21o_1 0.48
   * - func, typ
     - ``u_core_reset.stage2_q$_DFF_PN0_``
     - ``u_grad_rows.u_row_window.out_row[3]$_DFFE_PP0P_`` (asynchronous)
     - +3.887
     - 1.59, 3.93 (41), 1.40, recovery 0.14, 0.25, 0.06
     - sg13g2_sdfrbpq_2 0.24, sg13g2_buf_8 0.14
   * - func, fast
     - ``s_pix_tuser (input port clocked by clk_core)``
     - ``u_pix_in.port_user_q$_DFF_P_`` (clk_core)
     - +4.229
     - 1.07, 3.65 (4), 0.99, setup 0.13, 0.25, 0.00
     - input 3.30, sg13g2_dlygate4sd3_1 0.29
   * - shift, slow
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.out_row[3]$_DFFE_PP0P_`` (path delay)
     - +1.018
     - 0.03, 7.05 (46), 0.00, recovery 0.24, 0.00, 0.00
     - sg13g2_buf_8 0.23, sg13g2_buf_2 0.23
   * - shift, typ
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.out_row[3]$_DFFE_PP0P_`` (path delay)
     - +3.877
     - 0.02, 4.30 (46), 0.00, recovery 0.14, 0.00, 0.00
     - sg13g2_buf_8 0.14, sg13g2_mux2_1 0.14
   * - shift, fast
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.out_row[3]$_DFFE_PP0P_`` (path delay)
     - +5.452
     - 0.01, 2.78 (46), 0.00, recovery 0.09, 0.00, 0.00
     - sg13g2_mux2_1 0.09, sg13g2_buf_2 0.09
   * - capture, slow
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.out_row[3]$_DFFE_PP0P_`` (path delay)
     - +1.018
     - 0.03, 7.05 (46), 0.00, recovery 0.24, 0.00, 0.00
     - sg13g2_buf_8 0.23, sg13g2_buf_2 0.23
   * - capture, typ
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.out_row[3]$_DFFE_PP0P_`` (path delay)
     - +3.877
     - 0.02, 4.30 (46), 0.00, recovery 0.14, 0.00, 0.00
     - sg13g2_buf_8 0.14, sg13g2_mux2_1 0.14
   * - capture, fast
     - ``rst_core_n (input port)``
     - ``u_grad_rows.u_row_window.out_row[3]$_DFFE_PP0P_`` (path delay)
     - +5.452
     - 0.01, 2.78 (46), 0.00, recovery 0.09, 0.00, 0.00
     - sg13g2_mux2_1 0.09, sg13g2_buf_2 0.09

Fill
----

``flow/fill_gds.py`` adds fill to the merged GDS of each revision on Activ,
GatPoly, Metal1 to Metal5 and TopMetal1 (*Arundo-RNP integration notes*,
*Fill*), in about 100 s. Sign-off's configurations set
``decks.density = true``. Revision A's release run R38 passed every density
rule but TM2.c, the chip's 25% global minimum on TopMetal2, which the block
leaves to the chip (0%). That item is open in ``signoff/pending`` with a
``tool:`` reason, and ``make own-topmetal2`` stands in by checking that no
cell of the GDS holds a TopMetal2 shape. The drc check took 1,659 s in R38
against 1,104 s in R31 without the density rules, on a machine loaded by
other runs; the density deck alone took 751 s (revision A) and 677 s
(revision B) in runs of the deck on their own, beside the other decks.

The fill sits in the GDS alone, so neither the flow's nor sign-off's
extraction sees it. Its effect was measured on copies of R36 and R37: the
router's density fill with the platform's fill rules (TopMetal2 left out)
put in the database, extracted, and timed as floating metal counted to
ground.

============================== ========== ========== ========== ==========
figure, flow                   R36        R36 filled R37        R37 filled
============================== ========== ========== ========== ==========
worst setup, slow              +1.101     +1.081     +1.025     +1.006
worst hold                     +0.095     +0.098     +0.087     +0.089
============================== ========== ========== ========== ==========

On R28 the same fill raised the total wire capacitance by 2.0%. The GDS's own
fill is denser and nearer the wires (0.42 um) than that pattern, so its
coupling is larger than measured here, and it is not extracted. The setup
slack of about 1 ns leaves room for several times the measured 0.02 ns.

Release runs
------------

R38 is ``make signoff-reva`` on a clean checkout of commit 49b43f1. It
rebuilt revision A to GDS with fill, bit for bit R36's layout (the DEF
compares equal), and ``signoff run signoff/arundo.toml --release`` ended in
40 minutes on a loaded machine:

::

    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  lvs          12 of 12 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    ERROR faults       3 of 4 items passed
            error scan_chain_cut: the fault's build failed ... own-plant-scan
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL arundo (not signed off): 30 passed; failed: drc, faults

The scan fault's plant looked for ``assign scan_out[4]``, and the routed
repair now drives that port from a buffer. Commit 8f1938c mends the plant
and lists TM2.c as open; on R38's build ``signoff run --only faults`` then
passed 4 of 4, and the planted netlist failed the scan shift check with 20
``scan_out[4] is z`` lines. A whole release run of revision A on that commit
was not repeated. The project's own checks passed after R38.

R39 is ``make signoff-revb`` on a clean checkout of commit 8f1938c. It
rebuilt revision A and then revision B from it, and
``signoff run signoff/arundo_revb.toml --release`` ended in 46 minutes:

::

    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  lvs          12 of 12 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/TM2.c: ... [open: tool: as for arundo, revision B leaves TopMetal2 to the chip ...]
    FAIL  record       18 of 19 items passed
            fail final_utilization_pct: 64.627, recorded as 61.653 (within 1.23)
    SIGNOFF FAIL arundo_revb (not signed off): 30 passed; failed: drc, record

The record's final utilization had been written by hand from release 1.0's
run, since the record run does not produce it; it is corrected to 64.627,
and the run was not repeated. Revision B's own checks passed after it:
scan shift, four-state reset, layout targets, port clocks, TopMetal2 free,
the grid's 23,035 VDD and 23,767 VSS wires and vias as revision A's, and
the abstract's 122 pins with 168 shapes as revision A's.

Revision B's worst setup paths in R39. Its functional worst is a reset
recovery into the weighting's chain (+1.052 ns), and the operand selects no
longer set it:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - start
     - end (group)
     - slack
     - launch clock, data (cells), capture clock, check, uncertainty, CRPR
     - largest data stages
   * - func, slow
     - ``u_core_reset.stage2_q$_DFF_PN0_``
     - ``u_fit_engine.u_pass.u_weight.u_weight_chain.q[87]$_DFF_PP0_`` (asynchronous)
     - +1.052
     - 2.62, 6.56 (43), 2.35, recovery 0.24, 0.25, 0.03
     - sg13g2_sdfrbpq_1 0.35, sg13g2_buf_2 0.24
   * - func, typ
     - ``u_core_reset.stage2_q$_DFF_PN0_``
     - ``g_bank[0].u_edge_bank.taken[1]$_DFF_PP0_`` (asynchronous)
     - +3.739
     - 1.63, 4.09 (42), 1.47, recovery 0.14, 0.25, 0.05
     - sg13g2_sdfrbpq_1 0.22, sg13g2_buf_4 0.17
   * - func, fast
     - ``s_pix_tlast (input port clocked by clk_core)``
     - ``u_pix_in.port_last_q$_DFF_P_`` (clk_core)
     - +4.202
     - 1.11, 3.63 (4), 0.99, setup 0.13, 0.25, 0.00
     - input 3.30, sg13g2_dlygate4sd3_1 0.28
   * - shift, slow
     - ``rst_core_n (input port)``
     - ``g_bank[0].u_edge_bank.taken[3]$_DFF_PP0_`` (path delay)
     - +0.635
     - 0.01, 7.45 (48), 0.00, recovery 0.24, 0.00, 0.00
     - sg13g2_buf_4 0.27, sg13g2_buf_4 0.26
   * - shift, typ
     - ``rst_core_n (input port)``
     - ``g_bank[0].u_edge_bank.taken[3]$_DFF_PP0_`` (path delay)
     - +3.582
     - 0.01, 4.61 (48), 0.00, recovery 0.14, 0.00, 0.00
     - sg13g2_buf_4 0.17, sg13g2_buf_4 0.16
   * - shift, fast
     - ``rst_core_n (input port)``
     - ``g_bank[0].u_edge_bank.taken[3]$_DFF_PP0_`` (path delay)
     - +5.199
     - 0.01, 3.04 (48), 0.00, recovery 0.09, 0.00, 0.00
     - sg13g2_buf_4 0.11, sg13g2_buf_4 0.10
   * - capture, slow
     - ``rst_core_n (input port)``
     - ``g_bank[0].u_edge_bank.taken[3]$_DFF_PP0_`` (path delay)
     - +0.635
     - 0.01, 7.45 (48), 0.00, recovery 0.24, 0.00, 0.00
     - sg13g2_buf_4 0.27, sg13g2_buf_4 0.26
   * - capture, typ
     - ``rst_core_n (input port)``
     - ``g_bank[0].u_edge_bank.taken[3]$_DFF_PP0_`` (path delay)
     - +3.582
     - 0.01, 4.61 (48), 0.00, recovery 0.14, 0.00, 0.00
     - sg13g2_buf_4 0.17, sg13g2_buf_4 0.16
   * - capture, fast
     - ``rst_core_n (input port)``
     - ``g_bank[0].u_edge_bank.taken[3]$_DFF_PP0_`` (path delay)
     - +5.199
     - 0.01, 3.04 (48), 0.00, recovery 0.09, 0.00, 0.00
     - sg13g2_buf_4 0.11, sg13g2_buf_4 0.10

What was not checked
--------------------

* The GDS's own fill is not extracted; its effect is bounded only by the
  router's coarser fill above.
* The Metal5 window margin (25.3% against 25%) was measured on the layouts
  that the fill was first drawn on, not on R36 and R37, whose density rules
  passed in their sign-off runs.
* The density deck's cost is compared against R31 on a machine with other
  runs beside it, so the figures bound rather than measure it.
