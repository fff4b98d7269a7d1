# Revision A1, judged as a block: the kit's DRC rules without its density deck
include = "signoff/body/arundo_reva1.toml"
name = "arundo_reva1"
