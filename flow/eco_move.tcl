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
# Listed nets that no move touched lose one input pin for the first round,
# a diode's where the net has one
set held {}
foreach net [lsort -unique $listed] {
    if {[lsearch -exact $unrouted $net] >= 0} continue
    set pick ""
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {$pick eq "" || [string match *diode* [[[$term getInst] getMaster] getName]]} {
            set pick $term
        }
    }
    if {$pick eq ""} continue
    set inst [$pick getInst]
    set touch [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $pick disconnect
    lappend held [list $pick $net $touch]
    lappend unrouted $net
}
foreach net $unrouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -resistance_aware -verbose
if {[llength $held]} {
    global_route -start_incremental -allow_congestion -resistance_aware
    foreach entry $held {
        lassign $entry term net touch
        $term connect $net
        $net setDoNotTouch [lindex $touch 0]
        [$term getInst] setDoNotTouch [lindex $touch 1]
    }
    global_route -end_incremental -allow_congestion -resistance_aware -verbose
}
puts "eco move: [llength $moved] repeaters moved, [llength $unrouted] nets unrouted,\
    [llength $held] of them rerouted with a pin held off and back"
write_db $::env(ECO_OUT)
