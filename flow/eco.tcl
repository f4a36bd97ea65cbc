# ----------------------------------------------------------------------------
# eco.tcl  Repair of the last violations on the routed database
# ----------------------------------------------------------------------------

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_mode_sdc func
source $platform/setRC.tcl
source flow/clock_nets.tcl
source flow/clock_rc.tcl
set_dont_use {*lpflow* *probe* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# o21ai_0 beside and2_0 broke npc.2 in a trial GDS (10 places)
set_placement_padding -masters {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# The tree stage gave each new net the name of its buffer (1,516 on P13),
# and Yosys refuses a netlist in which a cell and a wire share a name, so
# those nets are renamed before parasitics and netlists are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from their buffers"

source flow/eco_lib.tcl

extract routed
lassign [violations] setup hold slew cap antennas

# ----------------------------------------------------------------------------
# One round of repair
# ----------------------------------------------------------------------------
# New and resized cells alone may move, so every placed cell is locked
# around the legalization and released after it.
if {$setup < 0 || $hold < 0 || $slew || $cap || $antennas} {
    set block [ord::get_db_block]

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
    repair_design
    repair_timing -setup -repair_tns 100
    # scan_en is released for hold repair, so the shift links from each Q to
    # the next SCD are repaired as well
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.02
    source flow/hold_links.tcl
    repair_link_hold 0.0
    set_case_analysis 0 [get_ports scan_en]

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
    # One iteration only: from detailed routes the repair warns against more
    # (GRT-0121), and a second check would draw guide wires on the nets that
    # the first one rerouted for its diodes.
    # The repair legalizes its diodes, which may shift placed cells beside
    # them, so every cell's place is kept before it and the nets of each
    # cell that moved are unrouted with those of the new cells.
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    set wire_lengths [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            dict set wire_lengths [$net getName] [[$net getWire] length]
        }
    }
    # Clock nets are held from repair_timing, but their antenna violations
    # are mended here too (P36: the repair stopped with ODB-0373 on a diode
    # for smp_clk's tree), so the hold is lifted from the nets around it.
    foreach net [clock_tree_nets] {
        $net setDoNotTouch 0
    }
    # The repair also redraws some routed wires from their global routes, off
    # the tracks and off the manufacturing grid at the pins (94 nets in P37),
    # so every wire that it changes is unrouted.
    repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
    foreach net [clock_tree_nets] {
        $net setDoNotTouch 1
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} continue
        incr moved
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend unrouted $net
            }
        }
    }
    puts "eco: $moved cells moved by the diodes' legalization"
    set redrawn 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $wire_lengths $name] || [dict get $wire_lengths $name] != [$wire length]} {
            lappend unrouted $net
            incr redrawn
        }
    }
    puts "eco: $redrawn wires changed by the antenna repair"

    # The antenna repair draws wires from the guides for every net without
    # one, and keeps them when the rest of the design is routed, so they are
    # taken off again before the router sees them as routed. The nets of the
    # new diodes are unrouted with them.
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend unrouted $net
                }
            }
        }
    }
    set unrouted [lsort -unique $unrouted]
    foreach net $unrouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $unrouted] nets unrouted for the router"

    puts "eco: [llength $changed] new or resized cells"

    # The hold on the clock trees ends with the repair. Left set, it kept the
    # final stage's global_connect off 2,323 tree cells (P37's sign-off: 9,292
    # supply pins on no net, and no IR result).
    foreach net [clock_tree_nets] {
        $net setDoNotTouch 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                [$term getInst] setDoNotTouch 0
            }
        }
    }
    write_db $stage_dir/unrouted.odb

    # The reroute keeps the routed wires and runs the router's own schedule
    # to the end (P19's cap of 3 left 12,726 violations). Each attempt runs
    # in a session of its own: within one session the router kept the
    # partial routes of attempts stopped by DRT-1231, and P36's fourth
    # attempt began at 32,616 violations.
    set attempt 0
    while 1 {
        incr attempt
        set log $stage_dir/eco_route_$attempt.log
        set code 0
        if {[catch {exec sh -c "ECO_IN=$stage_dir/unrouted.odb ECO_OUT=$stage_dir/rerouted.odb\
                     openroad -no_init -exit flow/eco_route.tcl > $log 2>&1"}]} {
            set code 1
            if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
                set code [lindex $::errorCode 2]
            }
        }
        puts "eco: reroute attempt $attempt ended with code $code"
        if {$code == 0} {
            break
        }
        if {$code != 2 || $attempt >= 6} {
            error "eco: reroute attempt $attempt failed, see $log"
        }
    }
    set code 0
    if {[catch {exec sh -c "ECO_ROUTED=$stage_dir/rerouted.odb\
                 openroad -no_init -exit flow/eco_check.tcl > $stage_dir/eco_check.log 2>&1"}]} {
        error "eco: the check of the rerouted database failed, see $stage_dir/eco_check.log"
    }
    puts "eco: [exec grep {^eco figures} $stage_dir/eco_check.log]"
} else {
    # ------------------------------------------------------------------------
    # Write
    # ------------------------------------------------------------------------
    write_db $stage_dir/eboli_prach.odb
    foreach rc {max min nom} {
        file copy -force $stage_dir/routed_$rc.spef $stage_dir/final_$rc.spef
    }
}
