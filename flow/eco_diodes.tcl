# ----------------------------------------------------------------------------
# eco_diodes.tcl  Diodes at the gates of a routed database's antenna nets
# ----------------------------------------------------------------------------
# Inputs (environment): ECO_IN, the routed database; ECO_OUT, the database
# written, with every net that got a diode unrouted for the detailed router
# (flow/eco_route.tcl); DIODE_TAG, a word that makes the diodes' names
# unique to this pass.
#
# Each gate pin that breaks a ratio gets one diode_2 of its own beside it.
# With a diode_2 (0.4347 um2 of diffusion) the side-area bound of met1 to
# met4 rises from 400 to about 2,770. OpenROAD's own repair, run from
# detailed routes, warns against a second iteration (GRT-0121).

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_mode_sdc func
source $platform/setRC.tcl
source flow/clock_nets.tcl
source flow/clock_rc.tcl
source flow/clock_guides.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# o21ai_0 beside and2_0 broke npc.2 in a trial GDS (10 places)
set_placement_padding -masters {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1
puts "eco diodes: [mark_clock_nets] clock nets marked"

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set tag $::env(DIODE_TAG)

# ----------------------------------------------------------------------------
# Gate pins over a ratio
# ----------------------------------------------------------------------------
set report $stage_dir/antenna_$tag.rpt
check_antennas -report_file $report
set pins [dict create]
set net ""
set pin ""
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *(VIOLATED)* $line] && $net ne "" && $pin ne ""} {
        dict set pins $pin $net
    }
}
close $channel
puts "eco diodes: [dict size $pins] gate pins over a ratio on [llength [lsort -unique [dict values $pins]]] nets"
if {[dict size $pins] == 0} {
    write_db $::env(ECO_OUT)
    exit 0
}

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------
global_route -start_incremental -allow_congestion -resistance_aware

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes {}
set nets {}
set count 0
dict for {pin net_name} $pins {
    set term [$block findITerm $pin]
    set net [$block findNet $net_name]
    if {$term eq "NULL" || $net eq "NULL"} {
        error "eco diodes: pin $pin or net $net_name of the antenna report is not in the database"
    }
    $net setDoNotTouch 0
    set inst [odb::dbInst_create $block $diode_master antenna_${tag}_$count]
    incr count
    [$inst findITerm DIODE] connect $net
    $inst setLocation {*}[[$term getInst] getLocation]
    $inst setPlacementStatus PLACED
    lappend diodes $inst
    lappend nets $net
}

# Only the diodes are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set nets [lsort -unique $nets]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -resistance_aware
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A trunk net that the router took down to met1 and met2 again is lifted
set trunks [clock_trunk_nets]
set lifted 0
foreach net $nets {
    if {$net in $trunks && [trunk_low_guides $net] > 100 * $microns} {
        lift_trunk_guides $net
        incr lifted
    }
}
puts "eco diodes: [llength $diodes] diodes on [llength $nets] nets, $lifted clock trunk nets lifted"
write_db $::env(ECO_OUT)
