# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing on met1 to met4
# ----------------------------------------------------------------------------

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(GLOBAL_ODB)
read_guides $::env(GUIDE_FILE)
set ::clock_tree_built 1
read_mode_sdc func
source $platform/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route \
    -droute_end_iter 30 \
    -output_drc $stage_dir/drc.rpt \
    -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Nets that still break a ratio on the routed wires get diodes, and the
# router then mends only the nets that changed. One round only: on P13 each
# round cost a whole detailed route (30 to 60 minutes), and a second round
# was still routing 263 diodes after its first pass. What is left goes to the
# ECO stage, which repairs antennas together with timing in one reroute.
set round 0
while {[check_antennas] && $round < 1} {
    if {![repair_antennas -iterations 5]} {
        break
    }
    detailed_route \
        -droute_end_iter 30 \
        -output_drc $stage_dir/drc.rpt \
        -verbose 1
    incr round
}
check_antennas -report_file $stage_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_db $stage_dir/eboli_prach.odb
