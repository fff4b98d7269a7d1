# Frame 1's stream, with the fit engine idle, of the workload, for the power measurement by window
include = "signoff/body/arundo_revb_140.toml"
name = "arundo_revb_140_frame"

[power]
from_ns = 4120000.0
to_ns = 7500000.0
