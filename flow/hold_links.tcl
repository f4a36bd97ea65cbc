# ----------------------------------------------------------------------------
# hold_links.tcl  Hold buffers on single load pins that repair_timing left
# ----------------------------------------------------------------------------
# repair_timing -hold buffers a driver's whole net. Where a hold miss sits
# on a load whose driver also feeds a path with little setup slack, it gives
# up (RSZ-0064): P23 left u_fft_engine.load_point_0[4]$_DFF_P_/SCD at
# -0.013 ns, a scan link whose driver's Q also starts functional paths. A
# buffer on that one load pin delays only the path into it. It is placed
# where the pin's setup slack at the slow corner is at least 1 ns, so that
# the buffer cannot make a setup miss. One call is one round: the caller
# legalizes, reroutes and estimates again before the next.

proc repair_link_hold {margin} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
    }
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set inserted 0
    set skipped {}
    foreach pin [lsort -unique $pins] {
        if {[get_property $pin slack_max] < 1.0} {
            lappend skipped [get_full_name $pin]
            continue
        }
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__buf_2 \
            -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
            -buffer_name hold_link -net_name hold_link
        incr inserted
    }
    puts [format "hold link buffers: %d inserted, %d pins left for lack of setup slack %s" \
        $inserted [llength $skipped] $skipped]
    return $inserted
}
