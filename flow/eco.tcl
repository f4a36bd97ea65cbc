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

# ECO_RESUME=N (0 by default) starts at round N + 1 from round N's
# database, extraction and figures in the stage folder, after a run of this
# stage on the same input stopped in a later round. The stage's key leaves
# it out, since the rounds repeat exactly at a fixed thread count (P40's
# round 1 gave the same figures and database size in two runs); a run
# without it repeats every round.
set resume 0
if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) ne ""} {
    set resume $::env(ECO_RESUME)
}
if {$resume > 0} {
    set check $stage_dir/eco_check_$resume.log
    foreach file [list $stage_dir/routed.odb $stage_dir/eco_$resume.odb $check] {
        if {![file exists $file] || [file mtime $file] < [file mtime $::env(ROUTED_ODB)]} {
            error "eco: ECO_RESUME=$resume needs $file from a run on the present routed database"
        }
    }
    set figures [exec grep {^eco figures} $check]
    if {![regexp {setup (\S+) ns, hold (\S+) ns, slew (\d+), capacitance (\d+), antenna nets (\d+)} $figures \
            -> setup hold slew cap antennas]} {
        error "eco: no figures in $check"
    }
    puts "eco: resumed after round $resume: $figures"
} else {
    extract routed
    lassign [violations] setup hold slew cap antennas
}

# ----------------------------------------------------------------------------
# Rounds of repair
# ----------------------------------------------------------------------------
# Each round runs in sessions of its own: the repair on the last routed and
# extracted database (flow/eco_repair.tcl), the detailed reroute of what it
# changed (flow/eco_route.tcl), and the extraction and figures of the result
# (flow/eco_check.tcl). A second round takes what the first left: on P38
# the one round left 36 slew misses, 3 capacitance misses, 20 antenna nets
# and setup at -0.109 ns.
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

set current routed
set round 0
if {$resume > 0} {
    set current eco_$resume
    set round $resume
}
while {($setup < 0 || $hold < 0 || $slew || $cap || $antennas) && $round < 2} {
    incr round
    set repair_env "ECO_IN=$stage_dir/$current.odb ECO_SPEF=$stage_dir/$current ECO_OUT=$stage_dir/unrouted_$round.odb ECO_SPLIT=$::env(ECO_SPLIT)"
    set code [run_session $stage_dir/eco_repair_$round.log flow/eco_repair.tcl "$repair_env ECO_NO_UNBUFFER=0"]
    if {$code > 128} {
        # Killed by a signal (a crash in the tool, see flow/eco_repair.tcl)
        file rename -force $stage_dir/eco_repair_$round.log $stage_dir/eco_repair_${round}_crash.log
        puts "eco: repair of round $round ended with code $code, run again without buffer removal"
        set code [run_session $stage_dir/eco_repair_$round.log flow/eco_repair.tcl "$repair_env ECO_NO_UNBUFFER=1"]
    }
    if {$code} {
        error "eco: repair of round $round failed, see $stage_dir/eco_repair_$round.log"
    }
    puts "eco: round $round: [join [lsearch -all -inline -glob [split [exec cat $stage_dir/eco_repair_$round.log] \n] {eco:*}] {; }]"

    # The reroute keeps the routed wires and runs the router's own schedule
    # to the end (P19's cap of 3 left 12,726 violations). Each attempt runs
    # in a session of its own: within one session the router kept the
    # partial routes of attempts stopped by DRT-1231, and P36's fourth
    # attempt began at 32,616 violations.
    set attempt 0
    while 1 {
        incr attempt
        set log $stage_dir/eco_route_${round}_$attempt.log
        set code [run_session $log flow/eco_route.tcl \
            "ECO_IN=$stage_dir/unrouted_$round.odb ECO_OUT=$stage_dir/rerouted_$round.odb"]
        puts "eco: round $round, reroute attempt $attempt ended with code $code"
        if {$code == 0} {
            break
        }
        if {$code != 2 || $attempt >= 6} {
            error "eco: reroute attempt $attempt of round $round failed, see $log"
        }
    }
    if {[run_session $stage_dir/eco_check_$round.log flow/eco_check.tcl \
            "ECO_ROUTED=$stage_dir/rerouted_$round.odb ECO_NAME=eco_$round"]} {
        error "eco: the check of round $round failed, see $stage_dir/eco_check_$round.log"
    }
    set figures [exec grep {^eco figures} $stage_dir/eco_check_$round.log]
    puts "eco: round $round: $figures"
    regexp {setup (\S+) ns, hold (\S+) ns, slew (\d+), capacitance (\d+), antenna nets (\d+)} $figures \
        -> setup hold slew cap antennas
    set current eco_$round
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
# The last round's database and extraction are the stage's result
if {$current eq "routed"} {
    write_db $stage_dir/eboli_prach.odb
} else {
    file copy -force $stage_dir/$current.odb $stage_dir/eboli_prach.odb
}
foreach rc {max min nom} {
    file copy -force $stage_dir/${current}_$rc.spef $stage_dir/final_$rc.spef
}
