# ----------------------------------------------------------------------------
# handoff.tcl  Hand-off views of the final block
# ----------------------------------------------------------------------------
# One session per corner for the Liberty views, since with several corners
# loaded the fast view takes the slow clock-to-output. CORNER selects a
# Liberty view, MODE an SDC, and with neither the session writes the LEF.

set platform  $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views     $::env(VIEWS_DIR)
set sram      sky130_sram_2kbyte_1rw1r_32x512_8
set out       $::env(HANDOFF_DIR)

set_thread_count $::env(NUM_THREADS)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram.lef
read_db $::env(FINAL_ODB)

# ----------------------------------------------------------------------------
# Liberty, one corner
# ----------------------------------------------------------------------------
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    set library [dict get {
        ss sky130_fd_sc_hd__ss_100C_1v60
        tt sky130_fd_sc_hd__tt_025C_1v80
        ff sky130_fd_sc_hd__ff_n40C_1v95
    } $corner]
    read_liberty $cell_libs/$library.lib
    read_liberty $views/$sram.lib
    read_spef $::env(FINAL_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    read_sdc constraints/eboli_prach.sdc
    write_timing_model -library_name eboli_prach_$corner $out/eboli_prach_$corner.lib
    exit
}

# ----------------------------------------------------------------------------
# Constraints, one mode
# ----------------------------------------------------------------------------
# The port budgets follow the tree's mean arrival, so the written SDC holds
# the figures of this layout.
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
    read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty $views/$sram.lib
    read_spef $::env(FINAL_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    read_sdc constraints/eboli_prach.sdc
    write_sdc -no_timestamp $out/eboli_prach_$mode.sdc
    exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out/eboli_prach.lef
