# Frame 1's stream, with the fit engine idle, of the workload, for the power measurement by window
include = "signoff/body/arundo_revb.toml"
name = "arundo_revb_frame"

[power]
from_ns = 4800000.0
to_ns = 8750000.0
