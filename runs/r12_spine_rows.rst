R12 and R13: supply shorts between the spine's rows
===================================================

The first detailed route (R12) ended with 97 shorts, all between supply pins of the spine's two rows. The
gradient rows lie with their pins north and the line buffers with theirs south, so the two rows meet at
their supply edges. The Metal4 pins ``VDD!`` and ``VSS!`` of each macro reach that edge, and where a
``VDD!`` pin of ``u_lb0`` or ``u_lb1`` met a ``VSS!`` pin of ``u_grb0`` or ``u_grb1`` the router reported
a short.

Moving the line buffers 7.56 um (two cell rows) lower, with the rest of the layout as it was, routed with
no violation (R13). The floorplan now keeps the rows that far apart (``spine_gap``), with the
orientations and pin sides of the plan, and the layout check holds the gap to the setting. The 7.56 um
lie inside the two macros' halos, so they hold no row and no cell.

The grid still reaches every SRAM. In R21, check_power_grid found every shape of VDD and VSS connected,
including ``VDD!``, ``VDDARRAY!`` and ``VSS!`` of all nine macros, and in R22 sign-off passed its grid
(7 of 7) and macros (15 of 15) checks.

========================== ============ ==============
Run                        R12          R13
========================== ============ ==============
Spine rows                 touching     7.56 um apart
Detailed route violations  97 shorts    0
Setup WNS slow, routed     not recorded 0.656 ns
Hold WNS fast, routed      not recorded 0.060 ns
========================== ============ ==============

Both ran on the netlist before the fit engine's rework. R13 ran with a global-route overflow gate of 21
places rather than 0, so it checked only the shorts.
