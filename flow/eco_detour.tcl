# ----------------------------------------------------------------------------
# eco_detour.tcl  Detour repair on the ECO's routed database
# ----------------------------------------------------------------------------
# Repeaters that global routing's repair placed along detoured routes are
# moved back to their pins and detoured nets are rerouted
# (flow/eco_move.tcl), and one round of the ECO's repair
# (flow/eco_repair.tcl) then takes what the new routes leave. Each
# step runs in an openroad session of its own, as in flow/eco.tcl. Clock
# trunk nets left on met1 and met2 are lifted in the hold round
# (flow/eco_hold.tcl).
#
# Inputs (environment): ECO_ODB, the ECO's database. The stage writes
# eboli_prach.odb and final_{max,min,nom}.spef.

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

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

# Detailed reroute, a fresh session for each attempt after DRT-1231
proc reroute {step} {
    set attempt 0
    while 1 {
        incr attempt
        set log $::stage_dir/eco_route_${step}_$attempt.log
        set code [run_session $log flow/eco_route.tcl \
            "ECO_IN=$::stage_dir/unrouted_$step.odb ECO_OUT=$::stage_dir/rerouted_$step.odb"]
        puts "eco detour: $step, reroute attempt $attempt ended with code $code"
        if {$code == 0} {
            return
        }
        if {$code != 2 || $attempt >= 6} {
            error "eco detour: reroute attempt $attempt of $step failed, see $log"
        }
    }
}

# Extraction and figures of a rerouted step, as database and SPEF $name
proc check {step name} {
    if {[run_session $::stage_dir/eco_check_$step.log flow/eco_check.tcl \
            "ECO_ROUTED=$::stage_dir/rerouted_$step.odb ECO_NAME=$name"]} {
        error "eco detour: the check of $step failed, see $::stage_dir/eco_check_$step.log"
    }
    set figures [exec grep {^eco figures} $::stage_dir/eco_check_$step.log]
    puts "eco detour: $step: $figures"
    regexp {setup (\S+) ns, hold (\S+) ns, slew (\d+), capacitance (\d+), antenna nets (\d+)} $figures \
        -> setup hold slew cap antennas
    return [list $setup $hold $slew $cap $antennas]
}

# ----------------------------------------------------------------------------
# Moves and reroute
# ----------------------------------------------------------------------------
if {[run_session $stage_dir/eco_move.log flow/eco_move.tcl \
        "ECO_IN=$::env(ECO_ODB) ECO_OUT=$stage_dir/unrouted_move.odb"]} {
    error "eco detour: the moves failed, see $stage_dir/eco_move.log"
}
puts "eco detour: [join [lsearch -all -inline -glob [split [exec cat $stage_dir/eco_move.log] \n] {eco move:*}] {; }]"
reroute move
lassign [check move moved] setup hold slew cap antennas
set current moved

# ----------------------------------------------------------------------------
# One round of repair
# ----------------------------------------------------------------------------
if {$setup < 0 || $hold < 0 || $slew || $cap || $antennas} {
    set repair_env "ECO_IN=$stage_dir/moved.odb ECO_SPEF=$stage_dir/moved ECO_OUT=$stage_dir/unrouted_repair.odb ECO_SPLIT=0"
    set code [run_session $stage_dir/eco_repair.log flow/eco_repair.tcl "$repair_env ECO_NO_UNBUFFER=0"]
    if {$code > 128} {
        file rename -force $stage_dir/eco_repair.log $stage_dir/eco_repair_crash.log
        puts "eco detour: repair ended with code $code, run again without buffer removal"
        set code [run_session $stage_dir/eco_repair.log flow/eco_repair.tcl "$repair_env ECO_NO_UNBUFFER=1"]
    }
    if {$code} {
        error "eco detour: repair failed, see $stage_dir/eco_repair.log"
    }
    puts "eco detour: repair: [join [lsearch -all -inline -glob [split [exec cat $stage_dir/eco_repair.log] \n] {eco:*}] {; }]"
    reroute repair
    check repair repaired
    set current repaired
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
file copy -force $stage_dir/$current.odb $stage_dir/eboli_prach.odb
foreach rc {max min nom} {
    file copy -force $stage_dir/${current}_$rc.spef $stage_dir/final_$rc.spef
}
