# Frame 1's fit, with no pixel arriving, of the workload, for the power measurement by window
include = "signoff/body/arundo_revb_140.toml"
name = "arundo_revb_140_fit"

[power]
from_ns = 7508000.0
to_ns = 7816000.0
