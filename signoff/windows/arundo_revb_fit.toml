# Frame 1's fit, with no pixel arriving, of the workload, for the power measurement by window
include = "signoff/body/arundo_revb.toml"
name = "arundo_revb_fit"

[power]
from_ns = 8760000.0
to_ns = 9120000.0
