# Revision B at 140 MHz, judged as a block: the kit's DRC rules without its density deck
include = "signoff/body/arundo_revb_140.toml"
name = "arundo_revb_140"
