# Buffers between the ports and the logic
# Every signal port but the two clocks reaches the logic through a buffer. Hold repair has by now put delay
# cells, which are buffers too, on most inputs; the ports that still meet a gate or a register get one
# buffer beside their pin. Buffering every port before repair put 116 buffers along the edges and
# overflowed the global route at the spine's east corner (run R22); here only the ports left need one.

set port_buffer_cell sg13g2_buf_2

proc is_buffer_master {name} {
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || $name eq "sg13g2_antennanp"}
}

# Signal ports whose net touches any cell that is not a buffer, a delay cell or an antenna diode
proc unbuffered_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_link}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![is_buffer_master [[[$iterm getInst] getMaster] getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

proc buffer_left_ports {} {
    set added {}
    foreach bterm [unbuffered_ports] {
        set name [$bterm getName]
        set box [$bterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$bterm getIoType] eq "INPUT"} {
            set buffer [insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets -of_objects [get_ports $name]] \
                -location [list $x $y] -buffer_name port_buffer -net_name port_net]
        } else {
            set buffer [insert_buffer -buffer_cell $::port_buffer_cell -load_pins [get_ports $name] \
                -location [list $x $y] -buffer_name port_buffer -net_name port_net]
        }
        set_dont_touch $buffer
        lappend added $name
    }
    puts "port buffers: [llength $added] added ([join $added {, }])"
    return [llength $added]
}
