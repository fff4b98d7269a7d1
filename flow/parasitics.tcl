# Wire values by corner
# The kit's extraction rules and the platform's wire values are nominal. Sign-off reads the slow corner with
# their capacitance times 1.12 and the fast corner times 0.88, so every estimate and extraction here is
# scaled the same way.

# Via resistance
# Sign-off takes each cut's resistance from the technology LEF. The platform's wire values give vias a tenth
# of it and are written into the database, so the LEF is read again and its values set on the cut layers.
set cut_resistance [dict create]
set technology [open $platform/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $technology] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set is_cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT} $line]} {
        set is_cut 1
    } elseif {$layer ne "" && $is_cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cut_resistance $layer $ohms
    } elseif {[regexp "^END\\s+$layer\$" $line]} {
        set layer ""
    }
}
close $technology
if {![dict exists $cut_resistance Via1]} {
    error "parasitics: no cut resistance in the technology LEF"
}
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set nominal_values [open $platform/setRC.tcl]
foreach line [split [read $nominal_values] \n] {
    if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} [string trim $line] -> command arguments]} {
        continue
    }
    foreach {corner scale} $wire_corners {
        set values $arguments
        set at [lsearch -exact $values -capacitance]
        if {$at >= 0} {
            lset values $at+1 [expr {[lindex $values $at+1] * $scale}]
        }
        set at [lsearch -exact $values -via]
        if {$at >= 0} {
            lset values [lsearch -exact $values -resistance]+1 [expr {[dict get $cut_resistance [lindex $values $at+1]] / 1000.0}]
        }
        $command -corner $corner {*}$values
    }
}
close $nominal_values
set_routing_layers -signal $signal_layers

# Extracted wires
# The extraction is written once at nominal values and scaled into one file for each corner.
proc extract_corners {spef_base} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef_base.spef
    foreach {corner scale} $::wire_corners {
        exec python3 flow/scale_spef.py $spef_base.spef ${spef_base}_$corner.spef $scale
        read_spef -corner $corner ${spef_base}_$corner.spef
    }
}
