# Clock arrival at the port registers of arundo, by clock and corner
source flow/settings.tcl
source flow/backend_settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set failed 0

proc rule {name passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr ::failed
    }
}

# Layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(OWN_DEF)
set block [ord::get_db_block]
puts "layout: $::env(OWN_DEF), written [clock format [file mtime $::env(OWN_DEF)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"

# Timing views, slow and fast
# The corners are defined after the layout is read, because openroad links the network then.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow $platform/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/${master}_fast_1p32V_m55C.lib
}

set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A given SPEF comes first, then extraction of a routed layout, then the placement estimate.
source flow/parasitics.tcl
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
    set parasitics "read from $::env(OWN_SPEF)"
} elseif {$routed_nets > 0} {
    # Extraction reaches the timer only through a SPEF. Nets that share an instance's name are renamed
    # first, because the SPEF reader takes their inner nodes for that instance's pins.
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
        }
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef_file $::env(OWN_WORK)/extracted.spef
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted from the routes of $routed_nets nets"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, since the layout has no routes"
}
puts "parasitics: $parasitics"
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
# Outputs that drive no load have no parasitics to annotate: the spares' open outputs, and in a metal-only
# change a buffer whose net lost its last load.
set open_outputs 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" ? [string match spare_* [$inst getName]] \
                : [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            incr open_outputs
        }
    }
}
if {[regexp {Found (\d+) unannotated drivers} $annotation -> bare]
        && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    set bare [expr {$bare - $open_outputs}]
    rule "parasitics" [expr {$bare == 0 && $partial == 0}] \
        "$bare drivers without parasitics, $partial with some, $open_outputs outputs without a load aside"
} else {
    rule "parasitics" 0 "the annotation report could not be read"
}

# Clock trees
# The kit's fanout limit of 8 holds on a built tree, so a clock port with more loads has none.
foreach clock {clk_core clk_link} {
    set loads [llength [[$block findNet $clock] getITerms]]
    rule "$clock tree" [expr {$loads > 0 && $loads <= 8}] "the clock port drives $loads pins"
}

# Port registers
# Inputs count the registers that capture them and outputs those that launch them; clock gates and
# macros are no port registers.
proc port_registers {patterns} {
    set found {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only]
        } else {
            set pins [get_fanin -to $port -startpoints_only]
        }
        foreach cell [get_cells -quiet -of_objects $pins] {
            if {[get_property $cell is_macro] || [string match "*lgcp*" [get_property $cell ref_name]]} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
                dict set found [get_full_name $pin] $pin
            }
        }
    }
    dict values $found
}

# Clock name and arrival of the rising edge at a register, midway between early and late
proc arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2}]]
    }
    return {}
}

set groups {
    clk_core {s_pix_*}
    clk_link {s_cfg_* m_res_*}
}
puts [format "limit on skew at the port registers: %.3f ns, the bound given to the tree builder" $clock_max_skew]
foreach {clock patterns} $groups {
    set registers [port_registers $patterns]
    rule "$clock port registers" [expr {[llength $registers] > 0}] "[llength $registers] registers behind [join $patterns {, }]"
    foreach scene {slow fast} {
        set times {}
        set strays {}
        foreach pin $registers {
            lassign [arrival $pin $scene] source time
            if {$source ne $clock} {
                lappend strays "[get_full_name $pin] ([expr {$source eq "" ? "no clock" : $source}])"
            } else {
                lappend times $time
            }
        }
        rule "$clock port registers on their clock, $scene" [expr {![llength $strays]}] \
            "[llength $strays] elsewhere[expr {[llength $strays] ? ": [join [lrange $strays 0 4] {, }]" : ""}]"
        if {![llength $times]} {
            rule "$clock port register skew, $scene" 0 "no arrival at any port register"
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$high - $low}]
        rule "$clock port register skew, $scene" [expr {$skew <= $clock_max_skew}] \
            [format "%.3f ns for %.3f, insertion delay %.3f to %.3f ns, mean %.3f ns over %d registers" \
                 $skew $clock_max_skew $low $high $mean [llength $times]]
    }
}

puts "$failed rules failed"
if {$failed} {
    exit 1
}
