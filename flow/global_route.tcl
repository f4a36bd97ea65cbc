# ----------------------------------------------------------------------------
# global_route.tcl  Global routing, repair on routed estimates, antennas
# ----------------------------------------------------------------------------

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_mode_sdc func
source $platform/setRC.tcl
source flow/clock_nets.tcl
source flow/clock_rc.tcl
mark_clock_nets

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Lower layers keep more room back for the detailed router, because cell
# pins and the SRAM pin edges crowd met1 and met2. The margins are smaller
# than usual, since the capture column leaves few tracks between the west
# strip and the core (an estimate on P10 put 20,210 of 24,936 overflow in
# cells inside the column).
set_dont_use {*lpflow* *probe* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# o21ai_0 beside and2_0 broke npc.2 in a trial GDS (10 places)
set_placement_padding -masters {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# The global router takes clock nets ahead of the others (the GRT-0019
# count). With CLOCK_SPACING=1 the trunk nets of the four trees (every net
# above the leaves) get twice the usual spacing on met3 and met4, so that
# coupling on the long spokes stays off the core window. In P20 the rule on
# 561 trunk and branch nets met the first pass's 602 overflow in the engine
# channel, and the router dropped it one net at a time, each with another
# 30 rounds: the first pass had not ended after 48 minutes. The rule is
# therefore set only where the first pass has no overflow without it.
if {$::env(CLOCK_SPACING)} {
    create_ndr -name clock_spacing -spacing {met3 0.6 met4 0.6} -width {met3 0.3 met4 0.3}
    set clock_rule [[ord::get_db_block] findNonDefaultRule clock_spacing]
    set trunk_nets [clock_trunk_nets]
    foreach net $trunk_nets {
        $net setNonDefaultRule $clock_rule
    }
    puts "clock trunk nets with the spacing rule: [llength $trunk_nets]"
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Resistance-aware routing keeps the clock trunk nets on met3 and met4.
# Without it the congestion rounds moved them onto met1 and met2 round the
# macros, and one core branch came out 5 ns late after routing (P36).
global_route -congestion_iterations 30 -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $stage_dir/congestion_first.rpt

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
# Every global_route call resets the congestion setting, so the incremental
# calls repeat -allow_congestion (and -resistance_aware). Without it the reroute inside repair_design
# stopped with GRT-0232 on the few cells left over at the SRAM pin edges.
# Placement has held wires to 200 um for the antenna side-area ratio. The
# same bound here repairs every net again on routed estimates, which took
# over 25 minutes in P20, so only slew and capacitance are repaired, and
# the few nets that routing detours past the bound are left to the diodes.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental -allow_congestion -resistance_aware
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $stage_dir/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
# scan_en is released for hold repair, so the shift links from each Q to
# the next SCD are repaired as well
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental -allow_congestion -resistance_aware
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware -verbose \
    -congestion_report_file $stage_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The SRAM view used here gives each input an antenna gate area, so nets
# into the macros are judged as well.
#
# Most of the violations are on a net's last piece before a gate, on met3
# (553 of 922 nets on P23's tree database after a fresh global route) or
# met1 and met2, where the route reaches the driver only through a higher
# layer. That piece has no diffusion when it is etched, so the ratio of 400
# holds, which allows 31 to 124 um of met3 before the library's inputs
# (0.126 to 0.495 um2): a bound by buffering would need a repeater at that
# pitch. 561 of those 922 gates were repeaters themselves. The margin is
# 10%: with 30%, P23 found 1,586 violations against 922 at the rule itself
# and put in 1,571 diodes. The routed layout is judged again on its own
# wires by the ECO's repair (same margin) and at the rule by sign-off.
#
# Here the repair lifts wires to a higher layer (jumpers) and inserts no
# diode. Each diode round rerouted the nets it touched around every other
# net's fixed route, and those reroutes are what overflowed: 0 after the
# jumper round, 101 after the diode rounds (P32, 1,009 diodes), and the
# later passes, which reroute only their own nets, kept it to the end of
# the stage (P31: 123). A full reroute removed it but undid the repairs
# (P33: -3.866 ns). So the nets that jumpers cannot mend keep their
# violation until the ECO, which puts diodes on them from the routed wires
# and reroutes them with the detailed router (and the check of this
# stage's end lists them).
repair_antennas -iterations 5 -ratio_margin 10 -allow_congestion -jumper_only

# The jumpers lengthen their nets, so timing is repaired once more on the
# final routes, and antennas checked again after that. (P21's fall from
# +0.001 to -1.548 ns at this point came mostly from legalizing 1,562
# diodes, which moved cells up to 26 um.)
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental -allow_congestion -resistance_aware
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware -verbose
repair_antennas -iterations 2 -ratio_margin 10 -allow_congestion -jumper_only

# ----------------------------------------------------------------------------
# Clock balance on the routes
# ----------------------------------------------------------------------------
# Levels are taken from the top, all four trees in one incremental round
# each, and each node is brought within 0.1 ns of its level's median on
# global routing's estimates (flow/clock_balance.tcl). The root delays then
# aim each tree's mean at its target plus 0.25 ns, since P38's routed
# extraction read every tree's mean 0.17 to 0.29 ns below global routing's
# estimates (core_clk 4.458 to 4.182 ns, smp_clk 2.955 to 2.733 ns); the
# core has no root delay cell to take out, so its mean can only rise.
source flow/clock_balance.tcl
estimate_parasitics -global_routing
foreach clock {core_clk smp_clk fh_clk pclk} {
    balance_report $clock before
}
foreach {level clocks} {2 core_clk 1 {core_clk smp_clk fh_clk pclk} 0 {core_clk smp_clk fh_clk pclk}} {
    set plans {}
    foreach clock $clocks {
        set latencies [lsort -real [lmap node [balance_nodes $clock $level] {lindex $node 1}]]
        lappend plans [balance_plan $clock $level [lindex $latencies [expr {[llength $latencies] / 2}]] 0.1]
    }
    global_route -start_incremental -allow_congestion -resistance_aware
    foreach phase {add remove} {
        foreach plan $plans {
            balance_apply $plan $phase
        }
    }
    detailed_placement
    global_route -end_incremental -allow_congestion -resistance_aware
    mark_clock_nets
    estimate_parasitics -global_routing
}
set plans [lmap {clock target} {core_clk 4.25 smp_clk 3.25 fh_clk 3.25 pclk 3.25} {
    balance_root_plan $clock $target 0.15
}]
global_route -start_incremental -allow_congestion -resistance_aware
foreach phase {add remove} {
    foreach plan $plans {
        balance_root_apply $plan $phase
    }
}
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware -verbose
mark_clock_nets
estimate_parasitics -global_routing
foreach clock {core_clk smp_clk fh_clk pclk} {
    balance_report $clock after
}

# Setup and hold once more on the final routes and the balanced trees. In
# P25b the hold buffers and the diodes' legalization took the Farrow path
# from -0.159 ns after the second repair to -0.262 ns at the end of the
# stage, and P38's routed extraction read setup 0.139 ns below this
# stage's estimate, hence the margin. Hold misses left after it are mended
# below.
repair_timing -setup -repair_tns 100 -setup_margin 0.05
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental -allow_congestion -resistance_aware
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware -verbose

# Hold misses that repair_timing left (RSZ-0064) get a buffer on their load
# pin alone (flow/hold_links.tcl), three rounds at most
source flow/hold_links.tcl
unset_case_analysis [get_ports scan_en]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -global_routing
    if {![repair_link_hold 0.02]} {
        break
    }
    global_route -start_incremental -allow_congestion -resistance_aware
    detailed_placement
    global_route -end_incremental -allow_congestion -resistance_aware -verbose
}
set_case_analysis 0 [get_ports scan_en]

check_antennas -report_file $stage_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_db $stage_dir/eboli_prach.odb
write_guides $stage_dir/eboli_prach.guide
check_placement -verbose
estimate_parasitics -global_routing
puts [format "global route setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_design_area
