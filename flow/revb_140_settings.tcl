# Layout settings of revision B at 140 MHz that differ from the other revisions'

# Global routing
# The grade's global routes hold about 5% more cells than revision B's at this stage, most of them hold and
# repair buffers of the faster clock, and they ended a track over capacity in one to three gcells: north-south
# past the spine's east end (R57, R58, R60) and east-west in the fit engine's south box and under the
# spine's south edge (R57, R59, R60, R61). Metal3, Metal4 and Metal5 hold no cell pins, and Metal5 none at all
# inside the core, so the grade keeps a smaller reserve on them. With the edge unit's holds and the reset
# trees, the gcell beside the spine's east end at y 756 um, which the corner of u_grb1 half covers, was still a
# track over (capacity 11) with Metal2's reserve at 0.3, and none at 0.25, which Metal2 keeps for pin access.
# Revision A's reserves on Metal3 to Metal5 therefore do not come back.
set layer_adjustments {Metal2 0.25 Metal3 0.1 Metal4 0.0 Metal5 0.0}

# The hold repair on the global routes of the faster clock adds about twice revision B's buffers, and with
# the routes made again it took the worst setup slack from +0.12 ns to -0.43 ns (R58). A second repair of
# setup alone left it there (R59): the worst path ran through a cone that setup repair had rebuilt with an
# inverter south of the spine driving a gate north of it, and the new route round the spine's end made that
# wire 0.66 pF and 2 ns long with nothing to buffer it. Repair on the routes therefore rebuilds no logic, and
# slews are repaired again before the second setup repair.
set setup_after_hold 1
source tools/repair_options.tcl
