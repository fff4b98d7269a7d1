# Power grid
# TopMetal1 straps run north to south over the whole core and are the block's supply pins; Metal5 straps
# run east to west over the SRAMs that lie flat. TopMetal2 is left to the chip.
#
# Pitch: the workload's 100 mW at 1.2 V is 83 mA. With a TopMetal1 strap pair every 100 um, each of the
# 24 straps of a net carries about 3.5 mA over the 1.50 mm core height. Fed only at its two ends, a 4 um
# strap (0.021 ohm a square, 8 ohm end to end) drops 3.5 mA x 8 ohm / 8 = 3.5 mV, 0.3% of the supply. The
# Metal1 rails between straps add under 0.1 mV, so most of the 3% is left to the chip's own grid.

# Supply nets
# The SRAMs' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins

# The standing macro's array supply covers only the half of it away from its pins, so the straps are set
# to put a VDD strap over the middle of that supply, and a VSS strap half a pitch away.
set array_supply [[[unit_macro u_sl] findITerm VDDARRAY!] getBBox]
set array_middle [ord::dbu_to_microns [expr {([$array_supply xMin] + [$array_supply xMax]) / 2}]]
set top_strap_offset [on_grid [expr {fmod($array_middle - $core_margin_x, $top_strap_pitch)}] 0.01]

# The pattern starts with the VSS strap half a pitch west of the first VDD strap where there is room, so
# that each net gets a strap near the west edge. Started with VDD, VSS had one strap fewer and the
# west edge lay 130 um from its nearest VSS strap, which nearly doubled the drop on VSS there.
set first_supply POWER
if {$top_strap_offset >= $top_strap_pitch / 2} {
    set top_strap_offset [expr {$top_strap_offset - $top_strap_pitch / 2}]
    set first_supply GROUND
}
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -starts_with $first_supply
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# Macros lying flat
# Their supply pins run north to south on Metal4, so Metal5 straps cross them.
define_pdn_grid -macro -name macro_flat -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180}
add_pdn_stripe -grid macro_flat -layer Metal5 -width $metal5_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macro_flat -layers {Metal4 Metal5}
add_pdn_connect -grid macro_flat -layers {Metal5 TopMetal1}

# Standing macro
# Turned, its Metal4 supply pins run east to west, parallel to Metal5, so the TopMetal1 straps that pass
# over it join them directly.
define_pdn_grid -macro -name macro_standing -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90}
add_pdn_connect -grid macro_standing -layers {Metal4 TopMetal1}

pdngen
