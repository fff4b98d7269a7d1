# Revision A's stage script for revision B, with revision B's additions read after the scripts they follow
set revb_additions {
    flow/unit_regions.tcl flow/revb_regions.tcl
}

proc read_revb_additions {command code result operation} {
    set script [lindex $command 1]
    if {[dict exists $::revb_additions $script]} {
        uplevel #0 [list source [dict get $::revb_additions $script]]
    }
}
trace add execution source leave read_revb_additions

source $::env(STAGE_SCRIPT)
