# ----------------------------------------------------------------------------
# eco_repair.tcl  One round of repair on a routed, extracted database
# ----------------------------------------------------------------------------
# Inputs (environment): ECO_IN, the routed database; ECO_SPEF, the stem of
# its extracted parasitics (_max at the slow corner, _min at the fast);
# ECO_OUT, the database written, with every net that the round changed
# unrouted for the detailed router (flow/eco_route.tcl).
#
# New and resized cells alone may move, so every placed cell is locked
# around the legalization and released after it.

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_mode_sdc func
source $platform/setRC.tcl
source flow/clock_nets.tcl
source flow/clock_rc.tcl
source flow/eco_lib.tcl
source flow/hold_links.tcl
source flow/port_buffers.tcl
set_dont_use {*lpflow* *probe* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# o21ai_0 beside and2_0 broke npc.2 in a trial GDS (10 places)
set_placement_padding -masters {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1
read_spef -corner ss $::env(ECO_SPEF)_max.spef
read_spef -corner ff $::env(ECO_SPEF)_min.spef

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Nets to split along their routes
# ----------------------------------------------------------------------------
# A net piece that breaks the slew or capacitance limit or the antenna rule
# on its extracted route, with one load besides diodes, gets repeaters along
# that route (flow/route_points.py). On P38's final database every one of
# the 36 slew misses at ss was such a net: repeater hops of 2.6 to 4.6 mm of
# route between pins 0.7 to 1.6 mm apart, round the capture column and the
# working banks (net24370: 4,570 um, 4,050 um of it on met1 and met2), where
# repair_design, which buffers along a Steiner tree of the pins, saw no
# miss. The worst antenna net (net24403, 6,497.87 against 400 on met4) was
# another, with 11 diodes on it already.
proc violating_pins {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators -corner ss
    set report [utl::teeStringEnd]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc antenna_nets {file} {
    check_antennas -report_file $file
    set nets {}
    set net ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[string match *(VIOLATED)* $line] && $net ne ""} {
            lappend nets $net
        }
    }
    close $channel
    return [lsort -unique $nets]
}

# The net's driver and its loads other than diodes
proc net_pins {net} {
    set driver ""
    set loads {}
    set diodes {}
    foreach term [$net getITerms] {
        if {[port_is_diode [[$term getInst] getMaster]]} {
            lappend diodes [$term getInst]
        } elseif {[$term isOutputSignal]} {
            set driver $term
        } elseif {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return [list $driver $loads $diodes]
}

# A pin named by the timer, as a database pin. The timer's names carry no
# escapes, the database's do.
proc db_iterm {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $pins]} {
        return NULL
    }
    return [sta::sta_to_db_pin [lindex $pins 0]]
}

# A database pin, as the timer's pin
proc sta_pin {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1 || [sta::sta_to_db_pin $pin] ne $iterm} {
        return ""
    }
    return $pin
}

set candidates [dict create]
foreach pin [violating_pins] {
    set term [db_iterm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        puts "eco: pin $pin over a limit not found in the database"
        continue
    }
    dict set candidates [[$term getNet] getName] [$term getNet]
}
set antenna_list [antenna_nets $stage_dir/antenna_in.rpt]
foreach name $antenna_list {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set candidates $name $net
    }
}
# Clock nets keep their trees: their antenna misses get diodes below
set clock_names [lmap net [clock_tree_nets] {$net getName}]
set requests {}
foreach net [dict values $candidates] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $clock_names} continue
    lassign [net_pins $net] driver loads diodes
    if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]]} continue
    if {[[[$driver getInst] getMaster] isBlock] || [[$driver getInst] isDoNotTouch]} continue
    lappend requests "[$net getName] [[lindex $loads 0] getName]"
}
# The split is off unless ECO_SPLIT is 1: on P38's routed database (P38e)
# it split 272 nets with 398 repeaters, and the reroute took some of the new
# pieces round the capture macros again, further than before (one piece of
# 474 um between its pins came to 6,854 um): setup fell from -0.138 to
# -3.757 ns and the slew misses rose from 36 to 72, against P38's round
# without it.
set step 800
if {!$::env(ECO_SPLIT)} {
    set requests {}
}
set channel [open $stage_dir/route_requests.txt w]
puts $channel [join $requests \n]
close $channel
exec sh -c "ODB=$::env(ECO_IN) NETS_FILE=$stage_dir/route_requests.txt STEP=$step\
    OUT=$stage_dir/route_points.txt openroad -no_init -python -exit flow/route_points.py\
    > $stage_dir/route_points.log 2>&1"
puts "eco: [dict size $candidates] nets over a limit or the antenna rule, [llength $requests] with one load asked for route points"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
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
set unrouted {}

global_route -start_incremental -allow_congestion -resistance_aware

# Repeaters along the routes, placed from the load back to the driver. A
# split net's diodes stay on its first piece: taking them off by hand made
# the antenna repair below crash on the removed instances (P38e, round 2).
set split 0
set repeaters 0
set channel [open $stage_dir/route_points.txt]
while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    lassign $fields name load length
    set places [lrange $fields 3 end]
    if {$places eq "none" || $length < $step} continue
    set net [$block findNet $name]
    set pin [sta_pin [$block findITerm $load]]
    if {$pin eq ""} {
        puts "eco: load $load of $name not found by the timer, net left as routed"
        continue
    }
    lappend unrouted $net
    set pins [list $pin]
    set coordinates {}
    foreach {x y} $places {
        lappend coordinates [list $x $y]
    }
    foreach location [lreverse $coordinates] {
        insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_8 -location $location \
            -buffer_name route_repeater -net_name route_repeater_net
        # The new repeater drives the pins now, and the next one drives it
        foreach term [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set pins [list [get_pins [[$term getInst] getName]/A]]
            }
        }
        incr repeaters
    }
    incr split
}
close $channel
puts "eco: $split nets split along their routes with $repeaters repeaters"

# Ports
set port_buffers [buffer_ports [bare_ports]]
foreach inst $port_buffers {
    $inst setDoNotTouch 1
}
puts "eco: [llength $port_buffers] port buffers"

repair_design
# OpenROAD's buffer removal stopped P40's second round with signal 11
# (rsz::Resizer::estimateSlewsAfterBufferRemoval, under UnbufferMove), so
# flow/eco.tcl runs a round whose repair was killed by a signal again with
# ECO_NO_UNBUFFER=1, and buffer removal is then left out of the moves.
if {[info exists ::env(ECO_NO_UNBUFFER)] && $::env(ECO_NO_UNBUFFER)} {
    puts "eco: setup repair without buffer removal"
    repair_timing -setup -repair_tns 100 -setup_margin 0.05 -skip_buffer_removal
} else {
    repair_timing -setup -repair_tns 100 -setup_margin 0.05
}
# scan_en is released for hold repair, so the shift links from each Q to
# the next SCD are repaired as well
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02
repair_link_hold 0.0
set_case_analysis 0 [get_ports scan_en]
foreach inst $port_buffers {
    $inst setDoNotTouch 0
}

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
write_db $::env(ECO_OUT)
