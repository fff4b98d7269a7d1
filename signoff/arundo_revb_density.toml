# Revision B's filled GDS under the kit's density rules, beside the block's sign-off
include = "signoff/body/arundo_revb.toml"
name = "arundo_revb_density"

[decks]
density = true
