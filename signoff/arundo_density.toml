# Revision A's filled GDS under the kit's density rules, beside the block's sign-off
include = "signoff/body/arundo.toml"
name = "arundo_density"

[decks]
density = true
