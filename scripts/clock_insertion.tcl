# ----------------------------------------------------------------------------
# clock_insertion.tcl  Clock insertion delay and skew window check
# ----------------------------------------------------------------------------

# Targets from the specification, section 6.1: insertion and skew window in
# ns. CLOCK_TARGETS overrides entries, for example "core_clk {3.5 0.6}".
set targets {
    core_clk {4.0 0.6}
    smp_clk  {3.0 0.5}
    fh_clk   {3.0 0.5}
    pclk     {3.0 0.5}
}
if {[info exists ::env(CLOCK_TARGETS)]} {
    set targets [dict merge $targets $::env(CLOCK_TARGETS)]
}
set tolerance 0.2

# ----------------------------------------------------------------------------
# One session per corner
# ----------------------------------------------------------------------------
# With both corners loaded, a pin's early arrival comes from the fast corner,
# so each corner is measured in an openroad session of its own.
if {![info exists ::env(CORNER)]} {
    set failed 0
    foreach corner {ss ff} {
        set status [catch {exec env CORNER=$corner openroad -no_init -exit [info script] 2>@1} output]
        puts [join [lsearch -all -inline -regexp [split $output \n] {^(insertion|error)}] \n]
        if {$status} {
            set failed 1
        }
    }
    exit $failed
}

# ----------------------------------------------------------------------------
# Design and one corner
# ----------------------------------------------------------------------------
set corner $::env(CORNER)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set library [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]

read_db $::env(INSERTION_ODB)
read_liberty $cell_libs/$library.lib
read_liberty $::env(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/eboli_prach.sdc
# Extracted parasitics where the layout is routed; global routing's
# estimates where INSERTION_GRT is set and the database holds global routes;
# else placement estimates. INSERTION_SPEF is the stem of the extraction's
# files: the slow corner reads the maximum RC and the fast corner the
# minimum. At global routing, placement estimates hid P36's detours: they
# gave core_clk 4.059 ns and a 0.282 ns window, where global routing's own
# estimate put core_clk_balance_delay23428/A 1.9 ns behind its driver, and
# the routed extraction gave a window of 5.408 ns.
if {[info exists ::env(INSERTION_SPEF)]} {
    read_spef $::env(INSERTION_SPEF)_[dict get {ss max ff min} $corner].spef
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    # The stages' wire models, on nets marked as clock nets
    source [file dirname [info script]]/../flow/clock_nets.tcl
    source [file dirname [info script]]/../flow/clock_rc.tcl
    mark_clock_nets
    if {[info exists ::env(INSERTION_GRT)]} {
        set_routing_layers -signal met1-met4 -clock met3-met4
        if {![grt::have_routes]} {
            puts "error: INSERTION_GRT is set but $::env(INSERTION_ODB) holds no global routes"
            exit 1
        }
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------
# A sink's latency is the mean of its early and late arrival. The root gate
# drives the core tree and is not counted as a sink. The insertion target
# holds at the slow corner, so the fast corner is judged on its window only.
set failed 0
dict for {clock target} $targets {
    lassign $target insertion window
    set latencies {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        lappend latencies [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set spread [expr {$latest - $earliest}]

    set verdict pass
    if {$spread > $window} {
        set verdict fail
    }
    if {$corner eq "ss" && abs($mean - $insertion) > $tolerance} {
        set verdict fail
    }
    if {$verdict eq "fail"} {
        set failed 1
    }
    if {$corner ne "ss"} {
        set insertion -
    }
    puts [format "insertion %-8s %-2s sinks %5d  mean %6.3f (target %3s)  window %5.3f (limit %.1f, %.3f to %.3f)  %s" \
        $clock $corner [llength $latencies] $mean $insertion $spread $window $earliest $latest $verdict]
}
exit $failed
