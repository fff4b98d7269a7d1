# Revision A, judged as a block: the kit's DRC rules without its density deck
include = "signoff/body/arundo.toml"
name = "arundo"
