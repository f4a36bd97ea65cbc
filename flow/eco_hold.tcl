# ----------------------------------------------------------------------------
# eco_hold.tcl  A last round of hold repair on the ECO's routed database
# ----------------------------------------------------------------------------
# The ECO's rounds repair hold before their reroute, and each reroute moves
# some clock and data nets again. This round repairs hold alone, on the
# input's extracted parasitics, with the clock trees held, so that only the
# nets of new or changed cells are rerouted. The flow loads the slow and
# fast corners only, and the typical corner's hold can lie a little below
# the fast one's, so the margin is 0.05 ns.
#
# The round also mends the clock trees where the ECO left them off target:
# - a clock whose mean insertion at ss lies more than 0.1 ns off its target
#   is trimmed and rerouted first (flow/eco_trim.tcl);
# - clock leaves whose register pins break the typical-corner slew bound
#   are split in two;
# - clock trunk nets that earlier reroutes left on met1 and met2 (more than
#   100 um of their guides) are lifted (flow/clock_guides.tcl).
# After the reroute, every gate pin that breaks an antenna ratio gets a
# diode (flow/eco_diodes.tcl), and the nets of the diodes are rerouted.
#
# Inputs (environment): ECO_ODB, the ECO's database; ECO_SPEF, the stem of
# its extracted parasitics. The stage writes eboli_prach.odb and
# final_{max,min,nom}.spef.

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

# Measuring, rerouting and checking each run in an openroad session of
# their own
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

# Each attempt runs in a session of its own, as in the ECO
proc reroute {name input check} {
    set attempt 0
    while 1 {
        incr attempt
        set log $::stage_dir/eco_route_${name}_$attempt.log
        set code [run_session $log flow/eco_route.tcl "ECO_IN=$input ECO_OUT=$::stage_dir/rerouted.odb"]
        puts "eco hold: reroute $name, attempt $attempt ended with code $code"
        if {$code == 0} {
            break
        }
        if {$code != 2 || $attempt >= 6} {
            error "eco hold: reroute $name, attempt $attempt failed, see $log"
        }
    }
    set log $::stage_dir/eco_check_$name.log
    if {[run_session $log flow/eco_check.tcl "ECO_ROUTED=$::stage_dir/rerouted.odb ECO_NAME=$check"]} {
        error "eco hold: the check of the rerouted database failed, see $log"
    }
    set figures [exec grep {^eco figures} $log]
    puts "eco hold: $figures"
    if {![regexp {antenna nets (\d+)} $figures -> antennas]} {
        error "eco hold: no antenna figure in $log"
    }
    return $antennas
}

# ----------------------------------------------------------------------------
# Clock insertion off target
# ----------------------------------------------------------------------------
# Each clock's mean insertion at ss is measured on the input's extraction
# (scripts/clock_insertion.tcl) against the targets of the specification.
# The trees are aimed at them on estimates, and routing and the ECO's
# reroutes lengthen them. A clock more than 0.1 ns off its target is
# trimmed (flow/eco_trim.tcl) and rerouted, and the round goes on from the
# trimmed database, so that hold repair sees the new trees.
proc measure_insertion {name odb spef} {
    set log $::stage_dir/insertion_$name.log
    run_session $log scripts/clock_insertion.tcl "INSERTION_ODB=$odb INSERTION_SPEF=$spef"
    set figures {}
    foreach clock {core_clk smp_clk fh_clk pclk} {
        if {[catch {exec grep "^insertion $clock *ss " $log} line]
                || ![regexp {mean\s+(\S+) \(target\s+(\S+)\)} $line -> mean target]} {
            error "eco hold: no slow-corner insertion of $clock in $log"
        }
        puts "eco hold: $line"
        lappend figures $clock $mean $target
    }
    return $figures
}

set input_odb $::env(ECO_ODB)
set input_spef $::env(ECO_SPEF)
set trim_targets {}
foreach {clock mean target} [measure_insertion input $input_odb $input_spef] {
    if {abs($mean - $target) > 0.1} {
        lappend trim_targets $clock $target
    }
}
if {[llength $trim_targets]} {
    set log $stage_dir/eco_trim.log
    if {[run_session $log flow/eco_trim.tcl "ECO_IN=$input_odb ECO_SPEF=$input_spef\
            ECO_OUT=$stage_dir/trim_unrouted.odb TRIM_TARGETS='$trim_targets'"]} {
        error "eco hold: the clock trim failed, see $log"
    }
    puts [join [lsearch -all -inline -regexp [split [exec cat $log] \n] {^(eco trim|clock balance)}] \n]
    reroute trim $stage_dir/trim_unrouted.odb trimmed
    set input_odb $stage_dir/trimmed.odb
    set input_spef $stage_dir/trimmed
    measure_insertion trimmed $input_odb $input_spef
}

read_db $input_odb
set ::clock_tree_built 1
read_mode_sdc func
source $platform/setRC.tcl
source flow/clock_nets.tcl
source flow/clock_rc.tcl
source flow/clock_guides.tcl
source flow/eco_lib.tcl
source flow/hold_links.tcl
set_dont_use {*lpflow* *probe* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# o21ai_0 beside and2_0 broke npc.2 in a trial GDS (10 places)
set_placement_padding -masters {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1
read_spef -corner ss ${input_spef}_max.spef
read_spef -corner ff ${input_spef}_min.spef

set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set hold [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports scan_en]
puts [format "eco hold: hold %.3f ns before the round" [expr {$hold * 1e9}]]

# ----------------------------------------------------------------------------
# Clock trunk nets on met1 and met2
# ----------------------------------------------------------------------------
set microns [$block getDbUnitsPerMicron]
set low_trunks {}
foreach net [clock_trunk_nets] {
    set low [trunk_low_guides $net]
    if {$low > 100 * $microns} {
        lappend low_trunks $net
        puts [format "eco hold: clock trunk net %s has %.0f um of met1 and met2 guides" \
            [$net getName] [expr {double($low) / $microns}]]
    }
}

# ----------------------------------------------------------------------------
# Clock leaves over the typical-corner slew bound
# ----------------------------------------------------------------------------
# Sign-off bounds the slew at register clock pins at the typical corner
# (150 ps). The round measures it on the input's nominal-RC extraction
# (flow/clock_slew.tcl) and aims 10 ps under the bound, since its own
# extraction need not equal sign-off's. A leaf net over that aim is split:
# its sinks are halved across the longer side of their box, and the half
# farther from the leaf's buffer moves to a new buffer of the same cell at
# that half's centre, fed from the leaf buffer's own input net. Both halves
# then drive about half the load and wire, at the same depth of the tree.
set slew_aim 140
proc measure_clock_slew {name odb spef} {
    set code [run_session $::stage_dir/clock_slew_$name.log flow/clock_slew.tcl \
        "SLEW_ODB=$odb SLEW_SPEF=$spef SLEW_LIMIT_PS=$::slew_aim SLEW_OUT=$::stage_dir/clock_slew_$name.txt"]
    if {$code} {
        error "eco hold: the clock slew measurement of $name failed, see $::stage_dir/clock_slew_$name.log"
    }
    puts "eco hold: [exec grep {^clock slew} $::stage_dir/clock_slew_$name.log]"
    set nets {}
    set in [open $::stage_dir/clock_slew_$name.txt]
    foreach line [split [read $in] \n] {
        if {[llength $line] == 3} {
            lappend nets [lindex $line 0]
        }
    }
    close $in
    return $nets
}

proc term_location {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Returns the new buffer and the three nets whose wires change: the leaf,
# the new leaf and the net that feeds both buffers
proc split_leaf {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set driver ""
    set items {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[$term isInputSignal]} {
            # Antenna diodes stay on the old net
            set master [[$term getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend items [concat [list $term] [term_location $term]]
            }
        }
    }
    if {$driver eq "" || [llength $items] < 2} {
        error "eco hold: clock net $net_name has no buffer or fewer than two sinks to split"
    }
    set input ""
    set output ""
    foreach term [$driver getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {[$term isInputSignal]} {
            set input $term
        } elseif {[$term isOutputSignal]} {
            set output $term
        }
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    lassign [term_location $output] driver_x driver_y
    set centres {}
    set distances {}
    foreach group $halves {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        lappend centres [list $x $y]
        lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set far [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
    set master [$driver getMaster]
    set inst [odb::dbInst_create $block $master [$driver getName]_split]
    set new_net [odb::dbNet_create $block ${net_name}_split]
    $new_net setSigType CLOCK
    set feed [$input getNet]
    foreach held [list $net $feed] {
        $held setDoNotTouch 0
    }
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {[$term isInputSignal]} {
            $term connect $feed
        } elseif {[$term isOutputSignal]} {
            $term connect $new_net
        }
    }
    foreach item [lindex $halves $far] {
        set term [lindex $item 0]
        $term disconnect
        $term connect $new_net
    }
    lassign [lindex $centres $far] x y
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    puts [format "eco hold: clock net %s split, %d of %d sinks to %s" $net_name \
        [llength [lindex $halves $far]] [llength $items] [$inst getName]]
    return [list $inst $net $new_net $feed]
}

set slow_leaves [measure_clock_slew input $input_odb ${input_spef}_nom.spef]

if {$hold >= 0.05e-9 && [llength $low_trunks] == 0 && [llength $slow_leaves] == 0} {
    write_db $stage_dir/eboli_prach.odb
    foreach rc {max min nom} {
        file copy -force ${input_spef}_$rc.spef $stage_dir/final_$rc.spef
    }
    exit 0
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

global_route -start_incremental -allow_congestion -resistance_aware
# The split leaves come before hold repair, so that it sees their sinks,
# and after the router's start, so that it routes their nets again. Their
# nets keep no parasitics until the reroute's extraction.
set split_nets {}
set split_cells {}
foreach net_name $slow_leaves {
    lassign [split_leaf $net_name] inst leaf new_leaf feed
    lappend split_cells $inst
    lappend split_nets $leaf $new_leaf $feed
}

# The clock trees stay as built and routed, the split leaves included
foreach net [clock_tree_nets] {
    $net setDoNotTouch 1
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            [$term getInst] setDoNotTouch 1
        }
    }
}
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
# A split leaf's old net keeps wires to the sinks it lost
lappend unrouted {*}$split_nets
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
# The nets that feed split leaves are trunk nets with a new route
foreach net $split_nets {
    if {[$net getName] ni [lmap trunk $low_trunks {$trunk getName}]
            && $net in [clock_trunk_nets] && [trunk_low_guides $net] > 100 * $microns} {
        lappend low_trunks $net
    }
}
foreach net $low_trunks {
    lift_trunk_guides $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco hold: [llength $low_trunks] clock trunk nets lifted to met3 and met4"
write_db $stage_dir/unrouted.odb

# ----------------------------------------------------------------------------
# Reroute, figures and antenna diodes
# ----------------------------------------------------------------------------
set antennas [reroute hold $stage_dir/unrouted.odb held]

# The reroute draws lifted trunk nets anew on met3 and met4, where a long
# piece can break the side-area ratio at a gate. Every gate pin over a
# ratio gets a diode and its net is rerouted, in up to two passes.
for {set pass 1} {$pass <= 2 && $antennas > 0} {incr pass} {
    set log $stage_dir/eco_diodes_$pass.log
    if {[run_session $log flow/eco_diodes.tcl \
            "ECO_IN=$stage_dir/held.odb ECO_OUT=$stage_dir/diodes_$pass.odb DIODE_TAG=hold$pass"]} {
        error "eco hold: diode pass $pass failed, see $log"
    }
    puts "eco hold: [exec grep {^eco diodes: .* diodes on} $log]"
    set antennas [reroute diodes_$pass $stage_dir/diodes_$pass.odb held]
}

set slow_leaves [measure_clock_slew held $stage_dir/held.odb $stage_dir/held_nom.spef]
file copy -force $stage_dir/held.odb $stage_dir/eboli_prach.odb
foreach rc {max min nom} {
    file copy -force $stage_dir/held_$rc.spef $stage_dir/final_$rc.spef
}
