run,netlist,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,placement overflow,DRC count,cell area um2,record
R01,top with empty units,floorplan and grid,,,,,not routed,334,r01_grid.rst
R02,units partly written (15113 cells),placed,-0.721,-8.182,not measured,0.0993,not routed,382588,
R03,all units but the fit engine (32738 cells),placed,-0.712,-6.904,not measured,not recorded,not routed,not recorded,
R04,whole RTL (67225 cells) in the planned 2060 x 1289 um core,floorplan; global placement stopped at 142% utilization,,,,,not routed,1402130 before placement,r04_outline.rst
R05,whole RTL in the 2439 x 1523 um core with density caps only,placed,-4.694,-380.992,not measured,not recorded,not routed,not recorded,r04_outline.rst
R06,as R05 with unit regions,global placement stopped: fit engine region at 101.5% of its cap,,,,,not routed,,r04_outline.rst
R07,as R06 with the south band split at 640 um,placed without timing repair,-3.953,-146.190,not measured,not recorded,not routed,not recorded,r07_timing_repair.rst
R08,as R07 with timing repair after legalization,placed,0.634,0.000,not measured,not recorded,not routed,1519520,r07_timing_repair.rst
R09,as R08 on the platform's views (67981 cells),placed,0.395,0.000,not measured,not recorded,not routed,not recorded,r09_platform_views.rst
R10,whole RTL (67991 cells; 14540 registers),placed,0.362,0.000,-0.684 (ideal clocks),0.0973,not routed,1511471,r07_timing_repair.rst
R11,whole RTL after the fit engine's rework (64386 cells; 14193 registers),placed,0.259,0.000,-0.648 (ideal clocks),0.0965,not routed,1462401,r07_timing_repair.rst
R12,netlist before the fit engine's rework (22:56 placement),detailed route,not recorded,not recorded,not recorded,not recorded,97 supply shorts,not recorded,r12_spine_rows.rst
R13,as R12 with the line buffers 7.56 um lower,detailed route,0.656,0.000,0.060 (fast),not recorded,0,1580041,r12_spine_rows.rst
R14,reworked RTL (64386 cells) with the flow as it stood,global route: 5143 congested places,-1.880,-35.892,0.023 (fast),0.0965,not routed,1573896,r14_spine_crossings.rst
R15,as R14 with buffer trees and scan chains spread by side of the spine,global route: 7 congested places,0.212,0.000,0.100 (fast),not recorded,not routed,1496296,r14_spine_crossings.rst
R16,as R15 with 20 um spine channels and two-cut rail vias and SRAM capture flops at their pins,global route: 1 congested place,0.917,0.000,0.100 (fast),not recorded,not routed,1495396,r14_spine_crossings.rst
R17,as R16 with 50 um spine channels,global route: 42 congested places,0.820,0.000,0.100 (fast),not recorded,not routed,1506008,r14_spine_crossings.rst
R18,as R16 with the spine channels 10 um wide and closed below Metal5,global route: 2 congested places,0.598,0.000,0.100 (fast),not recorded,not routed,1492943,r14_spine_crossings.rst
R20,as R18 with strips at the spine's ends and routes by congestion,detailed route (gate set aside),0.629 (global route),0.000,0.053 (fast),not recorded,0,1496876,r14_spine_crossings.rst
R21,as R20 with no rows in the strips,finish,0.731,0.000,0.053 (fast),not recorded,0,1503653,r14_spine_crossings.rst
R22,current RTL (scan-inserted cells 1353671 um2) from a clean build,GDS,0.731,0.000,0.053 (fast),0.0968,0,1503653,r22_full_flow.rst
R23,as R22 with the flow's own nets named apart from their cells,GDS,0.731,0.000,0.053 (fast),0.0968,0,1503653,r22_signoff.rst
R24,RTL of R22 in the outline fixed at 52% with port buffers after hold repair,GDS,0.845,0.000,0.072 (fast),0.0973,0,1492444,r24_frozen_outline.rst
R25,R24 from a clean checkout (make signoff),GDS,0.845,0.000,0.072 (fast),0.0973,0,1492444,r24_frozen_outline.rst
R26,R24 from a clean checkout with the views committed (make signoff),GDS,0.845,0.000,0.072 (fast),0.0973,0,1492444,r24_frozen_outline.rst
R27,revision A's RTL as revision B's stand-in placed and routed from revision A's final database,GDS,0.845,0.000,0.072 (fast),0.0973,0,1492444,r27_revb_eco_standin.rst
R28,R24's RTL with a VSS strap at the west edge; scan_en timed in capture,GDS,0.763,0.000,0.081 (fast),0.0973,0,1495474,r28_grid_scan_enable.rst
R29,revision B RTL patch (66370 cells) from revision A's final database with detailed routing past 12 congested places,GDS,0.295,0.000,0.037 (fast),0.0975,0,1613720,r27_revb_eco_standin.rst
R31,R28 from a clean checkout: the release run of revision A (make signoff-reva),GDS,0.763,0.000,0.081 (fast),0.0973,0,1495474,r31_release.rst
R30,revision B's RTL patch on R28's database; global route may end 4 places over the reserved capacity,GDS,0.642,0.000,0.077 (fast),0.0976,0,1600863,r32_revb_closure.rst
R32,R30 with revision B's repair working to a 0.7 ns setup margin,GDS,0.814,0.000,0.073 (fast),0.0976,0,1603772,r32_revb_closure.rst
R33,R32 from a clean checkout: the release run of revision B (make signoff-revb),GDS,0.814,0.000,0.073 (fast),0.0976,0,1603772,r33_revb_release.rst
R34,R28's netlist with corner parasitics and the data slew limits; the three shared multipliers held to their own region in the south band's east end (600 um at 52%),global route (5 congested places),0.686,0.000,0.063 (fast),0.0955,not routed,1566070,r34_release_1_1.rst
R35,revision B's netlist on R34's settings,global route (175 congested places),0.612,0.000,-0.051 (fast),0.0958,not routed,1681591,r34_release_1_1.rst
R36,R28's netlist with corner parasitics and slew limits; no multipliers' region; no cells in the pocket at the spine's east corner; 8 um bands at 30% under the top straps in the fit region (cap 58%); routed repair in capture then functional mode,GDS,1.101,0.000,0.095 (fast),0.0968,0,1568854,r34_release_1_1.rst
R37,revision B's netlist on R36's settings and database,GDS,1.025,0.000,0.087 (fast),0.0960,0,1681132,r34_release_1_1.rst
R38,R36 from a clean checkout: revision A's release 1.1 run (make signoff-reva); SIGNOFF FAIL on drc TM2.c and the scan fault's plant,GDS,1.101,0.000,0.095 (fast),0.0968,0,1568854,r34_release_1_1.rst
R39,R37 from a clean checkout: revision B's release 1.1 run (make signoff-revb); SIGNOFF FAIL on drc TM2.c (open) and one stale record figure,GDS,1.025,0.000,0.087 (fast),0.0960,0,1681132,r34_release_1_1.rst
R40,R36 from a clean checkout of 184fd00: revision A's release 1.1 run again; SIGNOFF FAIL on drc TM2.c alone (open),GDS,1.101,0.000,0.095 (fast),0.0968,0,1568854,r42_release_1_2.rst
R41,R37 from a clean checkout of 184fd00: revision B's release 1.1 run again; SIGNOFF FAIL on drc TM2.c alone (open),GDS,1.025,0.000,0.087 (fast),0.0960,0,1681132,r42_release_1_2.rst
R42,revision A with 115 spare groups of one row across the straps (fit cap 58%),global route (1 congested place),0.328,0.000,0.048 (fast),,not routed,1587945,r42_release_1_2.rst
R43,R42 with the fit cap grown by the spares (59%),global route (1 congested place),-0.001,-0.002,-0.002 (fast),,not routed,1591975,r42_release_1_2.rst
R44,two-row groups between 8 um strap bands,global route (2 congested places),0.489,0.000,0.080 (fast),,not routed,1582676,r42_release_1_2.rst
R45,12 um strap bands in the whole fit region,GDS,1.113,0.000,0.101 (fast),,0,1587783,r42_release_1_2.rst
R46,revision B on R45's settings,global placement stopped (fit region 102.3% full),,,,,not routed,,r42_release_1_2.rst
R47,12 um strap bands in the fit engine's south box alone,global route (1 congested place),0.563,0.000,-0.018 (fast),,not routed,1575148,r42_release_1_2.rst
R48,revision B on R47's settings,global route (1 congested place),-0.243,-1.091,0.065 (fast),,not routed,1688648,r42_release_1_2.rst
R49,112 groups in the unit regions alone,GDS,0.673,0.000,0.098 (fast),,0,1589278,r42_release_1_2.rst
R50,revision B with revision A1's patch on R49's settings and database,GDS,0.892,0.000,0.096 (fast),,0,1687889,r42_release_1_2.rst
R51,revision A1 in metal on R49's database (3 groups for the AND and 16 repeaters),GDS,0.670,0.000,0.098 (fast),,0,1589278,r42_release_1_2.rst
R52,R49 from a clean checkout of a894763: revision A's release 1.2 run; SIGNOFF FAIL on drc TM2.c alone (open),GDS,0.673,0.000,0.098 (fast),,0,1589278,r42_release_1_2.rst
R53,R51 from the same checkout: revision A1's release run; SIGNOFF FAIL on drc TM2.c (no open row for its level) and one own check,GDS,0.670,0.000,0.098 (fast),,0,1589278,r42_release_1_2.rst
R54,R50 from the same checkout: revision B's release 1.2 run; SIGNOFF FAIL on drc TM2.c alone (open),GDS,0.892,0.000,0.096 (fast),,0,1687889,r42_release_1_2.rst
R55,R53 repeated on d2acb5d in the same checkout after the mend,GDS,0.670,0.000,0.098 (fast),,0,1589278,r42_release_1_2.rst
R56,R50 (revision B) timed at 7.142 ns unchanged: sign-off's timing group; 14 endpoints fail,timing only,-0.221,-0.941,0.092 (fast),,0,1687889,r56_revb_140.rst
R57,revision B at 140 MHz: revision B's RTL synthesized and repaired at 7.142 ns,global route (7 congested places),0.173,0.000,0.062 (fast),,not routed,1716629,r56_revb_140.rst
R58,R57 with the slot copies,global route (1 congested place),-0.426,-7.050,0.067 (fast),,not routed,1708526,r56_revb_140.rst
R59,R58 with a second setup repair after hold and no Metal4 reserve,global route (2 congested places),-0.422,-6.918,0.003 (fast),,not routed,1715982,r56_revb_140.rst
R60,R59 with setup repair on the routes rebuilding no logic and slews repaired again,global route (3 congested places),-0.100,-0.344,0.012 (fast),,not routed,1714965,r56_revb_140.rst
R61,R60 with reserves of 0.1 on Metal3 and 0.05 on Metal5,global route (1 congested place),-0.009,-0.034,0.037 (fast),,not routed,1710633,r56_revb_140.rst
R62,R61 with no Metal5 reserve: revision B at 140 MHz,GDS,0.151,0.000,0.103 (fast),,0,1719169,r56_revb_140.rst
R63,R49 from a clean checkout of 3554241: revision A's release 1.3 run; SIGNOFF FAIL on drc TM2.c alone (open),GDS,0.673,0.000,0.098 (fast),,0,1589278,r56_revb_140.rst
R64,R51 from the same checkout: revision A1's release 1.3 run; SIGNOFF FAIL on drc TM2.c alone (open),GDS,0.670,0.000,0.098 (fast),,0,1589278,r56_revb_140.rst
R65,R50 from the same checkout: revision B's release 1.3 run; SIGNOFF FAIL on drc TM2.c alone (open),GDS,0.892,0.000,0.096 (fast),,0,1687889,r56_revb_140.rst
R66,R62 from the same checkout pulled to db0df91: the grade's release 1.3 run; SIGNOFF FAIL on drc TM2.c alone (open),GDS,0.151,0.000,0.103 (fast),,0,1719169,r56_revb_140.rst
R67,revision B with eco/revb_power/edge_holds.patch: experiment at 4 threads; workload power 45.82 mW (R50 56.83),final DEF (sign-off power only),0.396,0.000,0.084 (fast),8 congested at global route,0,1680474,r67_power_recovery.rst
R68,the grade with eco/revb_power/edge_holds.patch: experiment at 4 threads; workload power 53.46 mW (R62 64.93),final DEF (sign-off power only),0.410,0.000,0.093 (fast),0 congested at global route,0,1721563,r67_power_recovery.rst
R69,revision B with eco/revision_b_power.patch (packed arrays) and the reset trees on the grade's reserves: release 1.4's layout,GDS,0.980,0.000,0.093 (fast),0 congested at global route,0,1706173,r69_release_1_4.rst
R70,the grade on the same patch and trees with Metal2's reserve at 0.25: release 1.4's layout,GDS,0.306,0.000,0.098 (fast),0 congested at global route,0,1715956,r69_release_1_4.rst
R71,R49 from a clean clone of c9d3758: revision A's release 1.4 run; SIGNOFF PASS,GDS,0.673,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R72,R49 in the same clone: revision A's density run; drc failed on TM2.c alone (open) and record lacked the level's density row; SIGNOFF FAIL,GDS,0.673,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R73,R51 in the same clone: revision A1's release 1.4 run; SIGNOFF PASS,GDS,0.670,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R74,R51 in the same clone: revision A1's density run; stopped before drc for the missing record row,GDS,0.670,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R75,R69 in the same clone pulled to 7f6d5dd: revision B's release 1.4 run; SIGNOFF PASS,GDS,0.980,0.000,0.093 (fast),0 congested at global route,0,1706173,r69_release_1_4.rst
R76,R69 in the same clone: revision B's density run; lost when its machine was shut down; no verdict,GDS,0.980,0.000,0.093 (fast),0 congested at global route,0,1706173,r69_release_1_4.rst
R77,R70 in the same clone: the grade's release 1.4 run; SIGNOFF PASS,GDS,0.306,0.000,0.098 (fast),0 congested at global route,0,1715956,r69_release_1_4.rst
R78,R70: the grade's density run; not run in that clone (R86 stands for it),,,,,,,,r69_release_1_4.rst
R79,R49 from one make signoff in a clean clone of 336d422: revision A's release run; SIGNOFF PASS (32 passed),GDS,0.673,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R80,R49 in the same make signoff: revision A's density run; SIGNOFF OPEN with TM2.c its only failing item,GDS,0.673,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R81,R51 in the same make signoff: revision A1's release run; SIGNOFF PASS (33 passed),GDS,0.670,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R82,R51 in the same make signoff: revision A1's density run; drc open on TM2.c alone and record failed for a missing utilization row; SIGNOFF FAIL,GDS,0.670,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R83,R69 in the same make signoff: revision B's release run; SIGNOFF PASS (33 passed),GDS,0.980,0.000,0.093 (fast),0 congested at global route,0,1706173,r69_release_1_4.rst
R84,R69 in the same make signoff pulled to 3e863b2: revision B's density run; SIGNOFF OPEN with TM2.c its only failing item,GDS,0.980,0.000,0.093 (fast),0 congested at global route,0,1706173,r69_release_1_4.rst
R85,"R70 in the same make signoff (clone at 3e863b2, pulled to 30cada0 during the run): the grade's release run; SIGNOFF PASS (33 passed)",GDS,0.306,0.000,0.098 (fast),0 congested at global route,0,1715956,r69_release_1_4.rst
R86,R70 in the same make signoff at 30cada0: the grade's density run; SIGNOFF OPEN with TM2.c its only failing item,GDS,0.306,0.000,0.098 (fast),0 congested at global route,0,1715956,r69_release_1_4.rst
R87,"R51, R69 and R70 in the clone of R79 to R86: record runs of sign-off's placement, macro and goal checks (--only placement,macros,goals --record) on the density configurations of revision A1, revision B and the grade; wrote final_utilization_pct 61.096, 65.590 and 65.966; each SIGNOFF FAIL on the goals on bench figures that such a run does not measure",GDS,,,,,,,r69_release_1_4.rst
R88,R49 in the working build at 3d85ca4: make density-gate-fails on a copy without the Metal5 fill of one 800 um window; M5Fil.h failed (12.3% in two windows) beside TM2.c open; SIGNOFF FAIL as it must,GDS,,,,,,,r69_release_1_4.rst
R89,R49 from one make signoff in a clean clone of c9d74e2: revision A's release run; SIGNOFF PASS (32 passed),GDS,0.673,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R90,R49 in the same make signoff: revision A's density run; SIGNOFF OPEN with TM2.c its only failing item,GDS,0.673,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R91,R51 in the same make signoff: revision A1's release run; SIGNOFF PASS (33 passed),GDS,0.670,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R92,R51 in the same make signoff: revision A1's density run; SIGNOFF OPEN with TM2.c its only failing item,GDS,0.670,0.000,0.098 (fast),,0,1589278,r69_release_1_4.rst
R93,R69 in the same make signoff: revision B's release run; SIGNOFF PASS (33 passed),GDS,0.980,0.000,0.093 (fast),0 congested at global route,0,1706173,r69_release_1_4.rst
R94,R69 in the same make signoff: revision B's density run; SIGNOFF OPEN with TM2.c its only failing item,GDS,0.980,0.000,0.093 (fast),0 congested at global route,0,1706173,r69_release_1_4.rst
R95,R70 in the same make signoff: the grade's release run; SIGNOFF PASS (33 passed),GDS,0.306,0.000,0.098 (fast),0 congested at global route,0,1715956,r69_release_1_4.rst
R96,R70 in the same make signoff: the grade's density run; SIGNOFF OPEN with TM2.c its only failing item,GDS,0.306,0.000,0.098 (fast),0 congested at global route,0,1715956,r69_release_1_4.rst
R97,"R49, R51, R69 and R70 rebuilt from an empty build folder at 0b44b36: sign-off's size check alone (--only size) on each level's synthesized netlist at 31,000 planned cells; FAIL on every level (58,048, 58,070, 63,940 and 64,942 cells against at most 46,500), then OPEN with the pending rows",synthesis,,,,,,,r97_release_1_5.rst
R98,R69 and R70 rebuilt at c05f892 (equal to release 1.4 by hash): make revb-scan-enable-timing and revb140-scan-enable-timing; scan_en setup +21.1 and +21.3 ns at the slow corner and hold +0.356 and +0.403 ns at the fast,GDS,,,,,,,r97_release_1_5.rst
R99,R69 rebuilt at 0b44b36 (equal to release 1.4): revision B's release run at 31000 planned cells; SIGNOFF FAIL (32 passed) on size alone,GDS,0.980,0.000,0.093 (fast),0 congested at global route,0,1706173,r97_release_1_5.rst
R100,R70 rebuilt at 0b44b36 (equal to release 1.4): the grade's release run at 31000 planned cells; SIGNOFF FAIL (32 passed) on size alone,GDS,0.306,0.000,0.098 (fast),0 congested at global route,0,1715956,r97_release_1_5.rst
R101,R49 rebuilt at 0b44b36 (equal to release 1.2): revision A's release run at 31000 planned cells; SIGNOFF FAIL (31 passed) on size alone,GDS,0.673,0.000,0.098 (fast),,0,1589278,r97_release_1_5.rst
R102,R51 rebuilt at 0b44b36 (equal to release 1.2): revision A1's release run at 31000 planned cells; SIGNOFF FAIL (32 passed) on size alone,GDS,0.670,0.000,0.098 (fast),,0,1589278,r97_release_1_5.rst
R103,R69 rebuilt at 0b44b36: revision B's density run at 31000 planned cells; SIGNOFF OPEN (31 passed) with size and TM2.c open,GDS,0.980,0.000,0.093 (fast),0 congested at global route,0,1706173,r97_release_1_5.rst
R104,R70 rebuilt at 0b44b36: the grade's density run at 31000 planned cells; SIGNOFF OPEN (31 passed) with size and TM2.c open,GDS,0.306,0.000,0.098 (fast),0 congested at global route,0,1715956,r97_release_1_5.rst
