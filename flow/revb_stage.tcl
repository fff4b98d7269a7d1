# Stage script of revision B: revision A's, with revision B's settings read after the layout's own
# A wrapper of a later level sets revision_settings to revision B's settings and its own after them.
if {![info exists revision_settings]} {
    set revision_settings {flow/revb_settings.tcl}
}

# Placement reads flow/settings.tcl alone, the later stages flow/backend_settings.tcl after it.
set placement [expr {$::env(STAGE_SCRIPT) eq "flow/place.tcl"}]
set last_settings [expr {$placement ? "flow/settings.tcl" : "flow/backend_settings.tcl"}]
proc read_revision_settings {command code result operation} {
    if {[lindex $command 1] eq $::last_settings} {
        foreach file $::revision_settings {
            uplevel #0 [list source $file]
        }
    }
}
trace add execution source leave read_revision_settings

# Reset trees, just before the placement's first repair
if {$placement} {
    source flow/reset_tree.tcl
    proc reset_trees_before_repair {command operation} {
        trace remove execution repair_design enter reset_trees_before_repair
        build_reset_trees
    }
    trace add execution repair_design enter reset_trees_before_repair
}

source $::env(STAGE_SCRIPT)
