# Queries shared by the stages

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc unit_macro {unit} {
    set found [lsearch -all -inline -glob [lmap inst [macro_instances] {$inst getName}] "$unit.*"]
    if {[llength $found] != 1} {
        error "expected one macro under $unit, found [llength $found]"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc master_size {unit} {
    set master [[unit_macro $unit] getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc on_grid {value step} {
    expr {round($value / $step) * $step}
}

proc ports_named {args} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
    set found {}
    foreach pattern $args {
        lappend found {*}[lsearch -all -inline -glob $names $pattern]
    }
    if {![llength $found]} {
        error "pins: no port matches $args"
    }
    return [lsort -dictionary -unique $found]
}
