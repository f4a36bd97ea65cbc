# ----------------------------------------------------------------------------
# finish.tcl  Fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(ROUTED_ODB)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_db      $stage_dir/eboli_prach.odb
write_def     $stage_dir/eboli_prach.def
write_verilog $stage_dir/eboli_prach.v
write_verilog -include_pwr_gnd $stage_dir/eboli_prach.pg.v

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
save_image -resolution 2.5 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $stage_dir/layout.png
