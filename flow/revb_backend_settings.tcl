# Setup margin of revision B's repair
# Revision B's denser fit engine gave the flow +0.642 ns on the routes and sign-off -0.026 ns on the operand
# select of the shared multipliers (runs R30 and R32), where three gates drive about 100 fF each. Sign-off reads the
# slow corner with 12% more wire capacitance than the flow's estimate, so repair works to this margin.
set setup_margin 0.7
