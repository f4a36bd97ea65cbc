# ----------------------------------------------------------------------------
# eco_hold.tcl  A last round of hold repair on the ECO's routed database
# ----------------------------------------------------------------------------
# The ECO's rounds repair hold before their reroute, and each reroute moves
# some clock and data nets again: P39's second round ended its repair at
# +0.021 ns and its reroute at -0.082 ns, and the sign-off read -0.097 ns
# at tt and -0.081 ns at ff on scan links between two core branches
# (u_fft_engine.twiddle_1[29] to twiddle_1[31]/SCD). This round repairs
# hold alone, on the ECO's extracted parasitics, with the clock trees held
# and no antenna repair, so that only the nets of new or changed cells are
# rerouted. The flow loads the
# slow and fast corners only, and on P39's worst path tt was 0.016 ns
# worse than ff, so the margin is 0.05 ns.
#
# Inputs (environment): ECO_ODB, the ECO's database; ECO_SPEF, the stem of
# its extracted parasitics. The stage writes eboli_prach.odb and
# final_{max,min,nom}.spef.

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_mode_sdc func
source $platform/setRC.tcl
source flow/clock_nets.tcl
source flow/clock_rc.tcl
source flow/eco_lib.tcl
source flow/hold_links.tcl
set_dont_use {*lpflow* *probe* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# o21ai_0 beside and2_0 broke npc.2 in a trial GDS (10 places)
set_placement_padding -masters {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1
read_spef -corner ss $::env(ECO_SPEF)_max.spef
read_spef -corner ff $::env(ECO_SPEF)_min.spef

set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set hold [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports scan_en]
puts [format "eco hold: hold %.3f ns before the round" [expr {$hold * 1e9}]]

if {$hold >= 0.05e-9} {
    write_db $stage_dir/eboli_prach.odb
    foreach rc {max min nom} {
        file copy -force $::env(ECO_SPEF)_$rc.spef $stage_dir/final_$rc.spef
    }
    exit 0
}

# The clock trees stay as built and routed
foreach net [clock_tree_nets] {
    $net setDoNotTouch 1
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            [$term getInst] setDoNotTouch 1
        }
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

global_route -start_incremental -allow_congestion -resistance_aware
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
# Single-pin buffers where repair_timing stopped (RSZ-0064), up to three
# on a pin: P39b's one buf_2 on u_fft_engine.twiddle_1[31]/SCD left it at
# -0.006 ns at tt and -0.021 ns at ff in the sign-off
for {set round 0} {$round < 3} {incr round} {
    if {![repair_link_hold 0.05]} {
        break
    }
}
set_case_analysis 0 [get_ports scan_en]

# New cells alone move; the nets of every new or changed cell are rerouted
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
set unrouted {}
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend unrouted $net
        }
    }
}
set unrouted [lsort -unique $unrouted]
foreach net $unrouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -resistance_aware
foreach net $unrouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco hold: [llength $changed] new or changed cells, [llength $unrouted] nets unrouted for the router"

foreach net [clock_tree_nets] {
    $net setDoNotTouch 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            [$term getInst] setDoNotTouch 0
        }
    }
}
write_db $stage_dir/unrouted.odb

# Reroute and figures, each attempt in a session of its own, as in the ECO
proc run_session {log script env} {
    set code 0
    if {[catch {exec sh -c "$env openroad -no_init -exit $script > $log 2>&1"}]} {
        set code 1
        if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
            set code [lindex $::errorCode 2]
        }
    }
    return $code
}
set attempt 0
while 1 {
    incr attempt
    set log $stage_dir/eco_route_$attempt.log
    set code [run_session $log flow/eco_route.tcl \
        "ECO_IN=$stage_dir/unrouted.odb ECO_OUT=$stage_dir/rerouted.odb"]
    puts "eco hold: reroute attempt $attempt ended with code $code"
    if {$code == 0} {
        break
    }
    if {$code != 2 || $attempt >= 6} {
        error "eco hold: reroute attempt $attempt failed, see $log"
    }
}
if {[run_session $stage_dir/eco_check.log flow/eco_check.tcl \
        "ECO_ROUTED=$stage_dir/rerouted.odb ECO_NAME=held"]} {
    error "eco hold: the check of the rerouted database failed, see $stage_dir/eco_check.log"
}
puts "eco hold: [exec grep {^eco figures} $stage_dir/eco_check.log]"
file copy -force $stage_dir/held.odb $stage_dir/eboli_prach.odb
foreach rc {max min nom} {
    file copy -force $stage_dir/held_$rc.spef $stage_dir/final_$rc.spef
}
