# Revision B, judged as a block: the kit's DRC rules without its density deck
include = "signoff/body/arundo_revb.toml"
name = "arundo_revb"
