# ----------------------------------------------------------------------------
# eco_move.tcl  Repeaters back to their pins, detoured nets unrouted
# ----------------------------------------------------------------------------
# Inputs (environment): ECO_IN, the routed database; ECO_OUT, the database
# written, with the nets of every moved repeater and every listed net
# unrouted for the detailed router (flow/eco_route.tcl). Moves and nets
# come from flow/detours.py.
#
# The incremental global router reroutes a net only where its pins moved
# or changed: a listed net whose pins stayed kept its old guides in P41
# and would be drawn along its detour again. Such a net therefore loses
# one input pin in a first incremental round and gets it back in a
# second, and each round reroutes it.

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(ECO_IN)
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

# The global router keeps clock nets on met3 and met4 only where they are
# marked CLOCK
puts "eco move: [mark_clock_nets] clock nets marked"

set block [ord::get_db_block]
exec sh -c "ODB=$::env(ECO_IN) OUT=$stage_dir/detours.txt\
    openroad -no_init -python -exit flow/detours.py > $stage_dir/detours.log 2>&1"
puts "eco move: [exec grep {^detours:} $stage_dir/detours.log]"

global_route -start_incremental -allow_congestion -resistance_aware

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
set moved {}
set listed {}
set unrouted {}
set channel [open $stage_dir/detours.txt]
while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
        move {
            lassign $fields - name x y
            set inst [$block findInst $name]
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend moved $inst
        }
        unroute {
            lappend listed [$block findNet [lindex $fields 1]]
        }
    }
}
close $channel

# Only the moved repeaters are legalized
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach inst $moved {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend unrouted $net
        }
    }
}
set unrouted [lsort -unique $unrouted]
# A net loses one input pin, a diode's where it has one; the pin comes
# back in the next incremental round
proc hold_off {net} {
    set pick ""
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {$pick eq "" || [string match *diode* [[[$term getInst] getMaster] getName]]} {
            set pick $term
        }
    }
    if {$pick eq ""} {
        return {}
    }
    set inst [$pick getInst]
    set touch [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $pick disconnect
    return [list $pick $net $touch]
}
proc put_back {held} {
    global_route -start_incremental -allow_congestion -resistance_aware
    foreach entry $held {
        lassign $entry term net touch
        $term connect $net
        $net setDoNotTouch [lindex $touch 0]
        [$term getInst] setDoNotTouch [lindex $touch 1]
    }
    global_route -end_incremental -allow_congestion -resistance_aware -verbose
}

# Whether a net's wire guides run longer than twice its pins' half
# perimeter plus 400 um, as flow/detours.py judges a routed net
proc guides_detour {net} {
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq [[$guide getViaLayer] getName]} {
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$length > 2 * $half_perimeter + 400 * $microns}]
}

# Listed nets that no move touched are held off a pin for the first round
set held {}
foreach net [lsort -unique $listed] {
    if {[lsearch -exact $unrouted $net] >= 0} continue
    set entry [hold_off $net]
    if {[llength $entry]} {
        lappend held $entry
        lappend unrouted $net
    }
}
foreach net $unrouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -resistance_aware -verbose
if {[llength $held]} {
    put_back $held
}

# Rerouted nets whose new guides still detour go round again, a few at a
# time, up to three rounds: in P43's first try the 95 nets of the first
# round left net20328 (wire20344 to the moved wire25226, across capture
# bank cap_a0_1) 6,071 um of guides for pins 500 um apart, where P42's
# first round had given it 855 um.
set again 0
for {set round 1} {$round <= 3} {incr round} {
    set redo {}
    foreach net $unrouted {
        if {[$net getSigType] ne "CLOCK" && [guides_detour $net]} {
            lappend redo $net
        }
    }
    puts "eco move: round $round of the detoured guides, [llength $redo] nets"
    if {![llength $redo]} break
    global_route -start_incremental -allow_congestion -resistance_aware
    set held {}
    foreach net $redo {
        set entry [hold_off $net]
        if {[llength $entry]} {
            lappend held $entry
        }
    }
    global_route -end_incremental -allow_congestion -resistance_aware -verbose
    incr again [llength $held]
    put_back $held
}
set left 0
foreach net $unrouted {
    if {[$net getSigType] ne "CLOCK" && [guides_detour $net]} {
        incr left
    }
}
puts "eco move: [llength $moved] repeaters moved, [llength $unrouted] nets unrouted,\
    $again reroutes of detoured guides, $left nets with detoured guides left"
write_db $::env(ECO_OUT)
