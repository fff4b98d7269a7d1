# Revision A1's filled GDS under the kit's density rules, beside the block's sign-off
include = "signoff/body/arundo_reva1.toml"
name = "arundo_reva1_density"

[decks]
density = true
