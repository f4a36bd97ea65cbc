# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, root delay and timing repair
# ----------------------------------------------------------------------------

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(PLACED_ODB)
read_mode_sdc func
source $platform/setRC.tcl
source flow/clock_nets.tcl
source flow/clock_rc.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_dont_use {*lpflow* *probe* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# o21ai_0 beside and2_0 broke npc.2 in a trial GDS (10 places)
set_placement_padding -masters {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Test nets
# ----------------------------------------------------------------------------
# scan_en and test_mode reach every scan flop and synchronizer, but case
# analysis holds them constant in both modes, so repair in placement left
# them unbuffered (scan_en drove 10,899 pins). Released here, they get
# buffer trees like any other net. Their pieces are held to the 200 um of
# the antenna bound (place.tcl): unbounded, the leaves of these trees ran
# over 1,000 um and took up to 24 diodes each at global routing (P21).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 200
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Sink latency
# ----------------------------------------------------------------------------
# Delay is aimed on nominal slow-corner delays, because the target is the
# mean of early and late arrival. The SDC read later restores the derates.
unset_timing_derate

proc sink_pins {clock} {
    return [all_registers -clock [get_clocks $clock] -clock_pins]
}

proc mean_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------
# Each tree is built bottom up. The sinks are split by recursive bisection
# along the longer side into groups of at most 28, and of at most 150 um
# half-perimeter so that no leaf drives a long wire. Each group gets a
# buffer at its centre, and the buffers' inputs are grouped again, six at
# most, until one root is left. The trees then have four or five levels,
# where the stock builder's binary tree took eight. Leaves of 32 sinks and
# 200 um left the register tree's clock pins at up to 153 ps at the typical
# corner on P6, against sign-off's 150 ps, and leaves of 32 and 160 um up to
# 148 ps, before routing.
set block   [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

proc pin_location {pin} {
    set term [sta::sta_to_db_pin $pin]
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / $::microns}] [expr {$y / $::microns}]]
}

proc bisect {items limit {span 1e9}} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [bisect [lrange $sorted $half end] $limit $span]]
}

proc driving_inst {pin} {
    foreach term [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "no driver found for [get_full_name $pin]"
}

# A tree stops at level top, if given, and returns that level's nodes
proc build_tree {name pins leaf_size leaf_span fanout {top 99}} {
    set items [lmap pin $pins {concat [list $pin] [pin_location $pin]}]
    set level 0
    set limit $leaf_size
    set span  $leaf_span
    set cell  sky130_fd_sc_hd__clkbuf_16
    while {1} {
        set next {}
        set groups {}
        if {$level == 0} {
            # Each SRAM clock pin gets a leaf of its own, since its load
            # alone slows a shared leaf's edge
            set flops {}
            foreach item $items {
                if {[[[[sta::sta_to_db_pin [lindex $item 0]] getInst] getMaster] isBlock]} {
                    lappend groups [list $item]
                } else {
                    lappend flops $item
                }
            }
            lappend groups {*}[bisect $flops $limit $span]
        } else {
            set groups [bisect $items $limit $span]
        }
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            insert_buffer -load_pins [lmap item $group {lindex $item 0}] -buffer_cell $cell \
                -location [list $x $y] -buffer_name ${name}_tree_$level -net_name ${name}_tree_$level
            set buffer [driving_inst [lindex $group 0 0]]
            lappend next [list [get_pins [$buffer getName]/A] $x $y]
        }
        puts [format "tree %-8s level %d: %4d buffers (%s)" $name $level [llength $next] $cell]
        if {[llength $next] == 1} {
            return [lindex $next 0]
        }
        if {$level == $top} {
            return $next
        }
        set items $next
        set limit $fanout
        set span  1e9
        incr level
    }
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# Slow-corner delays of each cell driving one clkbuf_16 input nearby
proc delay_cell {gap} {
    if {$gap > 1.3} {
        return sky130_fd_sc_hd__clkdlybuf4s50_2
    } elseif {$gap > 0.7} {
        return sky130_fd_sc_hd__clkdlybuf4s25_2
    }
    return sky130_fd_sc_hd__clkbuf_2
}

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / $::microns}] [expr {[$box yMin] / $::microns}]]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The core tree hangs from the root gate's output, the others from their
# ports. SRAM clock pins are sinks like any flop.
set gate ""
foreach term [[$block findNet core_clk] getITerms] {
    if {[string match *sdlclkp* [[[$term getInst] getMaster] getName]]} {
        set gate [$term getInst]
    }
}
set gated_net [[$gate findITerm GCLK] getNet]

set control_pins {}
foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
    if {[get_full_name $pin] ne "[$gate getName]/CLK"} {
        lappend control_pins $pin
    }
}

set roots [dict create]
set core_nodes [build_tree core_clk \
    [get_pins -of_objects [get_nets [$gated_net getName]] -filter "direction == input"] 28 150 6 1]
foreach clock {smp_clk fh_clk pclk} {
    dict set roots $clock [build_tree $clock \
        [get_pins -of_objects [get_nets $clock] -filter "direction == input"] 28 150 6]
}

# ----------------------------------------------------------------------------
# Core spokes
# ----------------------------------------------------------------------------
# The core sinks lie 2 to 4.9 mm of routing from the root gate. A trunk to
# the centre of the core logic and a tree balanced from there gave a mean of
# 5.23 ns at ss, since half the clock's path ran out to the centre and back.
# Every group is therefore reached from the gate on a shortest route.
#
# The core tree stops one level above the leaves, and its nodes are grouped
# again, six at most. A chain of clkbuf_16 at even steps of at most 1,700 um
# runs to each group's south-west corner, and its last buffer drives the
# last step and the group together, which saves a level. The groups are
# taken eight at a time in order of bearing from the gate. A hub beside the
# gate drives one wire to the branch point of the eight, the farthest point
# within 1,700 um that lies on a shortest route to each, and their chains
# start there. Steps of 830 um took 0.25 ns more on P6 than steps of
# 1,670 um, because at the slow corner the buffer's own delay outweighs the
# wire's.
set gate_x [expr {[[$gate getBBox] xMin] / $microns}]
set gate_y [expr {[[$gate getBBox] yMin] / $microns}]
set core_groups [lsort -real -index 3 [lmap group [bisect $core_nodes 6] {
    set x [tcl::mathfunc::min {*}[lmap item $group {lindex $item 1}]]
    set y [tcl::mathfunc::min {*}[lmap item $group {lindex $item 2}]]
    list [lmap item $group {lindex $item 0}] $x $y [expr {atan2($y - $gate_y, $x - $gate_x)}]
}]]

set hubs 0
set chain_buffers 0
for {set first 0} {$first < [llength $core_groups]} {incr first 8} {
    set hub_groups [lrange $core_groups $first [expr {$first + 7}]]
    set reach_x [expr {max(0.0, [tcl::mathfunc::min {*}[lmap group $hub_groups {lindex $group 1}]] - $gate_x)}]
    set reach_y [expr {max(0.0, [tcl::mathfunc::min {*}[lmap group $hub_groups {lindex $group 2}]] - $gate_y)}]
    set scale [expr {min(1.0, 1700.0 / max(1.0, $reach_x + $reach_y))}]
    set branch_x [expr {$gate_x + $scale * $reach_x}]
    set branch_y [expr {$gate_y + $scale * $reach_y}]
    set starts {}
    foreach group $hub_groups {
        lassign $group pins corner_x corner_y
        set length [expr {abs($corner_x - $branch_x) + abs($corner_y - $branch_y)}]
        set stages [expr {max(1, int(ceil($length / 1700.0)))}]
        set name core_clk_tree_2
        for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
            set fraction [expr {double($stage) / $stages}]
            set x [expr {$branch_x + $fraction * ($corner_x - $branch_x)}]
            set y [expr {$branch_y + $fraction * ($corner_y - $branch_y)}]
            insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
                -buffer_name $name -net_name $name
            set pins [list [get_pins [[driving_inst [lindex $pins 0]] getName]/A]]
            set name core_spoke_${hubs}_$stage
            incr chain_buffers
        }
        lappend starts {*}$pins
    }
    insert_buffer -load_pins $starts -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $gate_x $gate_y] \
        -buffer_name core_hub_$hubs -net_name core_hub_$hubs
    puts [format "core hub %d: branch at (%.0f, %.0f), %d groups" $hubs $branch_x $branch_y [llength $hub_groups]]
    incr hubs
}
puts [format "core spokes: %d groups, %d hubs, %d clkbuf_16 in chains" [llength $core_groups] $hubs $chain_buffers]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The outside driver is a buf_4, which is slow on a wire of a millimetre, so
# a clkbuf_16 at the pin drives the wire to a distant root.
foreach clock {smp_clk fh_clk pclk} {
    lassign [dict get $roots $clock] root_pin root_x root_y
    lassign [inst_location [$block findBTerm $clock]] port_x port_y
    if {abs($root_x - $port_x) + abs($root_y - $port_y) > 300} {
        insert_buffer -net [get_nets $clock] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
            -location [list $port_x $port_y] -buffer_name ${clock}_port_buffer -net_name ${clock}_port
        puts [format "port buffer %s, root at %.0f um" $clock [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]]
    }
}

set_propagated_clock [all_clocks]
mark_clock_nets
estimate_parasitics -placement
foreach clock {core_clk smp_clk fh_clk pclk} {
    set pins [sink_pins $clock]
    set latencies [lmap pin $pins {get_property $pin arrival_max_rise}]
    puts [format "tree %-8s sinks %5d  mean %.3f  from %.3f to %.3f" $clock [llength $pins] \
        [mean_latency $pins] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Branches that end far from their parent arrive late. Every other node of
# a level gets delay cells at its input until its sinks lie within a spread
# of the latest node's, first one level above the leaves and then at the
# leaves, so that a whole early branch takes one delay cell instead of one
# per leaf. The leaf spread leaves at least 0.1 ns of the skew window for
# the spread inside a leaf.
proc subtree_sinks {inst} {
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] \
                     -filter "direction == input"] {
        set load [[sta::sta_to_db_pin $pin] getInst]
        if {[string match *clk*buf* [[$load getMaster] getName]]} {
            lappend sinks {*}[subtree_sinks $load]
        } else {
            lappend sinks $pin
        }
    }
    return $sinks
}

# The first cell ahead of a node is a clkbuf_16, and the delay cells go
# between it and the node. Each padded node's trunk wire then ends at a gate
# of 0.852 um2 instead of a delay cell's 0.213 um2 (the kit's LEF), which
# allows four times the wire under the side-area antenna ratio. In
# P23 global routing put 292 diodes on 45 trunk nets that ended at delay
# cells (77 on one 1,022 um spoke), and their load moved the core window
# from 0.287 ns after the tree to 0.539 ns.
proc entry_cell {inst} {
    set net [[$inst findITerm A] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match *_balance_delay* [[$term getInst] getName]]} {
            return ""
        }
    }
    return sky130_fd_sc_hd__clkbuf_16
}

proc balance_level {clock level spread} {
    set nodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${clock}_tree_${level}\\d+\$" [$inst getName]]} {
            lappend nodes [list $inst [subtree_sinks $inst]]
        }
    }
    set padded 0
    for {set round 0} {$round < 8} {incr round} {
        set latencies [lmap node $nodes {mean_latency [lindex $node 1]}]
        set latest [tcl::mathfunc::max {*}$latencies]
        set changed 0
        foreach node $nodes latency $latencies {
            set gap [expr {$latest - $spread - $latency}]
            if {$gap <= 0} continue
            set inst [lindex $node 0]
            set cell [entry_cell $inst]
            if {$cell eq ""} {
                set cell [delay_cell $gap]
            }
            insert_buffer -load_pins [get_pins [$inst getName]/A] -buffer_cell $cell \
                -location [inst_location $inst] -buffer_name ${clock}_balance_delay \
                -net_name ${clock}_balance_delay
            incr changed
        }
        incr padded $changed
        if {!$changed} break
    }
    puts [format "balance %-8s level %d: %4d nodes, latest %.3f, %4d delay cells" \
        $clock $level [llength $nodes] $latest $padded]
}

# The tree's buffers are legalized first. Balanced at their ideal places,
# P22's core leaves beside the working banks' pin registers moved into other
# rows and came out up to 0.15 ns earlier than the balance had left them.
detailed_placement
mark_clock_nets
estimate_parasitics -placement

# The chains arrive over 1.5 ns apart, so the core's groups are balanced
# first, with one delay cell string per early group. The core's leaves are
# held to 0.3 ns, half its window: global routing widened P21's window from
# 0.498 ns after the tree to 0.618 ns, and detailed routing starts only at
# 0.5 ns or less.
balance_level core_clk 2 0.3
foreach {clock spread} {core_clk 0.3 smp_clk 0.4 fh_clk 0.4 pclk 0.4} {
    balance_level $clock 1 [expr {$spread - 0.1}]
    balance_level $clock 0 $spread
}

# ----------------------------------------------------------------------------
# Control flops
# ----------------------------------------------------------------------------
# The flops on the ungated core clock sit beside the gate, about 3 ns ahead
# of the gated sinks. Delay cells on their own clock pins bring them to the
# core tree's mean, and a clkbuf_4 after the delay cells restores the edge.
set mean [mean_latency [sink_pins core_clk]]
for {set count 0} {$count < 20} {incr count} {
    set gap [expr {$mean - [mean_latency $control_pins] - 0.25}]
    if {$gap <= 0} break
    insert_buffer -load_pins $control_pins -buffer_cell [delay_cell $gap] \
        -location [inst_location $gate] -buffer_name core_control_delay -net_name core_control_delay
}
insert_buffer -load_pins $control_pins -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
    -location [inst_location $gate] -buffer_name core_control_driver -net_name core_control_clock
puts [format "control flops: %d delay cells, %.3f against the mean %.3f" \
    $count [mean_latency $control_pins] $mean]

# ----------------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------------
# Delay cells go between each port and its tree. For core_clk that is ahead
# of the root gate, so the gated tree and the control flops move together.
proc add_root_delay {clock target {least 0.1}} {
    set location [inst_location [[ord::get_db_block] findBTerm $clock]]
    set pins   [sink_pins $clock]
    set before [mean_latency $pins]
    for {set count 0} {$count < 40} {incr count} {
        set short [expr {$target - [mean_latency $pins]}]
        if {$short < $least} break
        insert_buffer -net [get_nets $clock] -buffer_cell [delay_cell $short] -location $location \
            -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay
    }
    puts [format "root delay %-8s insertion %.3f, %2d cells, %.3f ns (target %.2f)" \
        $clock $before $count [mean_latency $pins] $target]
}

# A clkbuf_2 ahead of the core gate adds 0.19 ns and detailed placement
# later adds 0.04 to 0.06 ns, so the core is aimed 0.04 ns low and stops
# within one cell of that rather than overshoot 4.0 ns
add_root_delay core_clk 3.96 0.19
foreach clock {smp_clk fh_clk pclk} {
    add_root_delay $clock 3.0
}

foreach clock {core_clk smp_clk fh_clk pclk} {
    set pins [sink_pins $clock]
    set latencies [lmap pin $pins {get_property $pin arrival_max_rise}]
    puts [format "built %-8s sinks %5d  mean %.3f  from %.3f to %.3f" $clock [llength $pins] \
        [mean_latency $pins] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_mode_sdc func
mark_clock_nets
estimate_parasitics -placement
detailed_placement
mark_clock_nets
estimate_parasitics -placement

# Leaves that legalization moved are trimmed once more, ahead of repair
foreach {clock spread} {core_clk 0.3 smp_clk 0.4 fh_clk 0.4 pclk 0.4} {
    balance_level $clock 0 $spread
}
detailed_placement
mark_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100
# scan_en is released for hold repair, so the shift links from each Q to
# the next SCD are repaired as well
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
mark_clock_nets
estimate_parasitics -placement
report_design_area

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_db $stage_dir/eboli_prach.odb

# ----------------------------------------------------------------------------
# Slack by clock, mode and corner
# ----------------------------------------------------------------------------
proc report_mode {mode report} {
    set summary [open $report w]
    puts $summary [format "%-14s %-8s %10s %10s %10s %10s" group check ss_wns ss_tns ff_wns ff_tns]
    foreach group [lsort [sta::path_group_names]] {
        foreach {check delay} {setup max hold min} {
            set figures {}
            foreach corner {ss ff} {
                set paths [find_timing_paths -path_group [list $group] -path_delay $delay \
                    -corner $corner -group_path_count 100000 -endpoint_path_count 1]
                if {![llength $paths]} {
                    lappend figures - -
                    continue
                }
                set worst [expr {[[lindex $paths 0] slack] * 1e9}]
                set total 0.0
                foreach path $paths {
                    set slack [expr {[$path slack] * 1e9}]
                    set worst [expr {min($worst, $slack)}]
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                    }
                }
                lappend figures [format %.3f $worst] [format %.3f $total]
            }
            puts $summary [format "%-14s %-8s %10s %10s %10s %10s" $group $check {*}$figures]
        }
    }
    close $summary
}

report_mode func $stage_dir/func.slack
utl::redirectFileBegin $stage_dir/func.timing.rpt
report_clock_latency -include_internal_latency -digits 3
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner ff -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# The shift SDC redefines every clock and flips the case analysis, so read on
# top of the functional one it gives the shift mode.
read_mode_sdc shift
report_mode shift $stage_dir/shift.slack
