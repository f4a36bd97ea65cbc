# ----------------------------------------------------------------------------
# eco_trim.tcl  Clock trees brought back to their insertion targets
# ----------------------------------------------------------------------------
# Inputs (environment): ECO_IN, the routed database; ECO_SPEF, the stem of
# its extracted parasitics; ECO_OUT, the database written, with every
# changed clock net unrouted for the detailed router (flow/eco_route.tcl);
# TRIM_TARGETS, pairs of a clock and its insertion target in ns.
#
# Each listed clock is measured on the extraction as the global routing
# stage measures it on its estimates (flow/clock_balance.tcl). A clock
# more than 0.1 ns early gets a root delay cell. A late clock loses its
# root delay cells first. Then each node of level 1 (two levels above the
# leaves) that stays more than 0.1 ns late loses the delay cells ahead of
# it, and a node hung far from its driver moves to a driver of the same
# level that stands beside it.

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_mode_sdc func
source $platform/setRC.tcl
source flow/clock_nets.tcl
source flow/clock_rc.tcl
source flow/clock_guides.tcl
source flow/clock_balance.tcl
set_dont_use {*lpflow* *probe* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# o21ai_0 beside and2_0 broke npc.2 in a trial GDS (10 places)
set_placement_padding -masters {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1
read_spef -corner ss $::env(ECO_SPEF)_max.spef
read_spef -corner ff $::env(ECO_SPEF)_min.spef
puts "eco trim: [mark_clock_nets] clock nets marked"

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set tolerance 0.1

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc pin_distance {a b} {
    lassign [$a getAvgXY] found_a xa ya
    lassign [$b getAvgXY] found_b xb yb
    if {!$found_a || !$found_b} {
        return 1e12
    }
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# ----------------------------------------------------------------------------
# Far nodes
# ----------------------------------------------------------------------------
# A tree buffer more than 500 um from its driver, where another buffer on
# its driver's input net stands within 200 um, moves to that buffer's net.
# The tree builder groups nodes by their places alone, so a group can span
# both sides of a macro, with its buffer between them.
proc far_nodes {clock} {
    set block [ord::get_db_block]
    set far_bound [expr {500 * $::microns}]
    set near_bound [expr {200 * $::microns}]
    set moves {}
    foreach inst [$block getInsts] {
        if {![string match ${clock}_tree_* [$inst getName]]} continue
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set driver_term ""
        foreach term [[$input getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver_term $term
            }
        }
        if {$driver_term eq "" || [pin_distance $input $driver_term] <= $far_bound} continue
        set driver [$driver_term getInst]
        set feed [[$driver findITerm A] getNet]
        if {![string match ${clock}_tree_* [$driver getName]] || $feed eq "NULL"} continue
        set best ""
        set best_distance $near_bound
        foreach term [$feed getITerms] {
            set other [$term getInst]
            if {![$term isInputSignal] || $other eq $driver} continue
            set other_output [output_term $other]
            if {$other_output eq "NULL" || [$other_output getNet] eq "NULL"} continue
            set distance [pin_distance $input $other_output]
            if {$distance < $best_distance} {
                set best $other_output
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            lappend moves [list $input [$best getNet]]
            puts [format "eco trim: %s moves from %s (%.0f um) to %s (%.0f um)" [$inst getName] \
                [$driver getName] [expr {[pin_distance $input $driver_term] / double($::microns)}] \
                [[$best getInst] getName] [expr {$best_distance / double($::microns)}]]
        }
    }
    return $moves
}

# ----------------------------------------------------------------------------
# Plans
# ----------------------------------------------------------------------------
# Every figure is read before the first edit, since timing cannot be read
# while incremental routing is open (EST-0104)
set root_plans {}
set node_plans {}
set moves {}
foreach {clock target} $::env(TRIM_TARGETS) {
    balance_report $clock before
    set root_plan [balance_root_plan $clock $target $tolerance]
    lappend root_plans $root_plan
    if {[lindex $root_plan 1] - $target > $tolerance} {
        lappend node_plans [balance_plan $clock 1 $target $tolerance]
        lappend moves {*}[far_nodes $clock]
    }
}

# Clock nets and their pins before the edits, to find the nets that change
proc net_pins {} {
    set pins [dict create]
    foreach net [clock_tree_nets] {
        dict set pins [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
    }
    return $pins
}
set pins_before [net_pins]
set insts_before [dict create]
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
foreach net [clock_tree_nets] {
    $net setDoNotTouch 0
    foreach term [$net getITerms] {
        [$term getInst] setDoNotTouch 0
    }
}
global_route -start_incremental -allow_congestion -resistance_aware
foreach phase {add remove} {
    foreach plan $root_plans {
        balance_root_apply $plan $phase
    }
    foreach plan $node_plans {
        balance_apply $plan $phase
    }
}
foreach move $moves {
    lassign $move term net
    $term disconnect
    $term connect $net
}

# Only new cells are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set changed {}
set pins_after [net_pins]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed [$block findNet $name]
    }
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -resistance_aware
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set trunks [clock_trunk_nets]
set lifted 0
foreach net $changed {
    if {$net in $trunks && [trunk_low_guides $net] > 100 * $microns} {
        lift_trunk_guides $net
        incr lifted
    }
}
puts "eco trim: [llength $moves] nodes moved, [llength $changed] clock nets changed, $lifted lifted"
write_db $::env(ECO_OUT)
