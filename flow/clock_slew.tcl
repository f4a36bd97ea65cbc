# ----------------------------------------------------------------------------
# clock_slew.tcl  Clock-pin slew of the registers at the typical corner
# ----------------------------------------------------------------------------
# Sign-off bounds the slew at every register's clock pin at the typical
# corner (150 ps on sky130hd). The flow's sessions load the slow and fast
# corners only, so this measuring session holds the typical library alone,
# with the nominal-RC extraction of a routed database.
#
# Inputs (environment): SLEW_ODB, the database; SLEW_SPEF, its nominal-RC
# SPEF; SLEW_LIMIT_PS, the bound the flow aims at; SLEW_OUT, the file that
# receives one line for each clock net whose register pins break that
# bound: the net, its worst slew in ps and its number of register pins
# over. The session prints the worst pin of the design as a figure.

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set_thread_count $::env(NUM_THREADS)
read_db $::env(SLEW_ODB)
read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/eboli_prach.sdc
read_spef $::env(SLEW_SPEF)

# Pin slews read in the library's unit, ns
set limit [expr {$::env(SLEW_LIMIT_PS) * 1e-3}]
set worst 0.0
set worst_pin ""
set pins 0
set over [dict create]
foreach pin [all_registers -clock_pins] {
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $over $net]} {
            dict set over $net [list 0.0 0]
        }
        lassign [dict get $over $net] net_worst count
        dict set over $net [list [expr {max($net_worst, $slew)}] [incr count]]
    }
}
set out [open $::env(SLEW_OUT) w]
dict for {net figures} $over {
    lassign $figures net_worst count
    puts $out [format "%s %.1f %d" $net [expr {$net_worst * 1e3}] $count]
}
close $out
puts [format "clock slew: worst %.1f ps at %s; %d of %d register clock pins on %d nets over %s ps" \
    [expr {$worst * 1e3}] $worst_pin \
    [tcl::mathop::+ 0 {*}[lmap figures [dict values $over] {lindex $figures 1}]] $pins \
    [dict size $over] $::env(SLEW_LIMIT_PS)]
