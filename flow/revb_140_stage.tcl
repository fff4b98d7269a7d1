# Stage script of revision B at 140 MHz: revision B's, with the grade's settings read after revision B's
set revision_settings {flow/revb_settings.tcl flow/revb_140_settings.tcl}
source flow/revb_stage.tcl
