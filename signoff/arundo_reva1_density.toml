# Revision A1's filled GDS under the kit's density rules, beside the block's sign-off
include = "signoff/body/arundo_reva1.toml"
name = "arundo_reva1_density"

[decks]
density = true
extra_rules = false    # as in the release run: without --release a design of over 10,000 cells takes the extra rules too
