# Density cap of the fit engine in revision B
# The fit engine's region holds only what its density cap leaves room for, and revision A's 432,976 um2 of
# fit cells nearly fill it under a cap of 58%. Revision B's weighting adds to the fit engine alone, so its
# cap grows with the fit cells to keep that fill, and revision A's netlist keeps revision A's cap.
set fit_cells_area [dict get $area fit]
set fit_density_cap [expr {max($fit_density_cap, ceil($fit_density_cap * $fit_cells_area / 432976.0))}]
puts [format "fit cap: %.0f um2 of fit cells under a cap of %.0f%%" $fit_cells_area $fit_density_cap]
