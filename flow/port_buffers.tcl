# ----------------------------------------------------------------------------
# port_buffers.tcl  A buffer between each signal port and the logic
# ----------------------------------------------------------------------------
# The integrator sees one buffer's input or output at each port, whose
# timing the views describe. The flow buffers no port by itself, and P38's
# final database had 16 ports that met logic directly (scan_out[0] on a
# capture pin register's Q, apb_addr[0] on a nor3_4 among them), so the
# ECO puts a buffer at each such port, next to its pin.

proc port_buffer_master {master} {
    return [regexp {__(buf|clkbuf)_\d+$} [$master getName]]
}

proc port_is_diode {master} {
    return [string match *__diode* [$master getName]]
}

# Signal ports whose net reaches a cell other than a buffer (or a diode).
# The clock ports lead to their trees' root cells (the core's root gate),
# whose delay the trees' targets include, so they are left as built.
proc bare_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in {core_clk smp_clk fh_clk pclk}} continue
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[port_is_diode $master]} continue
            if {[$bterm getIoType] eq "INPUT" && [$term isInputSignal] && ![port_buffer_master $master]} {
                lappend bare $bterm
                break
            }
            if {[$bterm getIoType] eq "OUTPUT" && [$term isOutputSignal] && ![port_buffer_master $master]} {
                lappend bare $bterm
                break
            }
        }
    }
    return $bare
}

# A buf_4 at the pin: an input's loads move to its output, and an output
# port alone moves behind it. Returns the new instances.
proc buffer_ports {bterms} {
    set block [ord::get_db_block]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set added {}
    foreach bterm $bterms {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $microns}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]
        set x [expr {min(max($x, [$core xMin] / $microns + 2), [$core xMax] / $microns - 6)}]
        set y [expr {min(max($y, [$core yMin] / $microns + 2), [$core yMax] / $microns - 6)}]
        if {[$bterm getIoType] eq "INPUT"} {
            set net [$bterm getNet]
            insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
                -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net
            foreach term [[$bterm getNet] getITerms] {
                lappend added [$term getInst]
            }
        } else {
            insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
                -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net
            foreach term [[$bterm getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    lappend added [$term getInst]
                }
            }
        }
    }
    return $added
}
