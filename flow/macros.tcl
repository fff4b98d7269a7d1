# Macro rows
# Buffer A lies along the north edge and buffer B along the south edge, both with their pins towards the core.
# The spine in the middle is back to back: gradient rows with their pins north, line buffers with theirs south.
# The star list stands against the east edge with its pins west, towards the link logic.

# Place a macro by the lower left corner of its turned outline, in core coordinates
proc put_macro {unit x y orientation} {
    global core_margin_x core_margin_y
    set inst [unit_macro $unit]
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [expr {$core_margin_x + $x}] [expr {$core_margin_y + $y}]]
    $inst setPlacementStatus FIRM
}

lassign [master_size u_el0] bank_width bank_height
lassign [master_size u_grb0] rows_width rows_height
lassign [master_size u_lb0] line_width line_height
lassign [master_size u_sl] list_width list_height

set row_height 3.78
set site_width 0.48
set second_column [on_grid [expr {$west_margin + $bank_width + $macro_gap}] $site_width]
set spine [on_grid [expr {$core_height / 2}] $row_height]

# Edge-list banks
put_macro u_el0 $west_margin [expr {$core_height - $bank_height}] R0
put_macro u_el1 $second_column [expr {$core_height - $bank_height}] R0
put_macro u_el2 $west_margin 0 MX
put_macro u_el3 $second_column 0 MX

# Spine
put_macro u_grb0 $west_margin $spine MX
put_macro u_grb1 [on_grid [expr {$west_margin + $rows_width + $macro_gap}] $site_width] $spine MX
set line_row [expr {$spine - $spine_gap - $line_height}]
put_macro u_lb0 $west_margin $line_row R0
put_macro u_lb1 [on_grid [expr {$west_margin + $line_width + $macro_gap}] $site_width] $line_row R0

# Star list, standing, so its outline is list_height wide
put_macro u_sl [expr {$core_width - $list_height}] [on_grid [expr {$spine - $list_width / 2}] $row_height] R270
