# ----------------------------------------------------------------------------
# clock_balance.tcl  Balance of the clock trees on global routing's estimates
# ----------------------------------------------------------------------------
# The tree stage balances each tree on placement estimates. Global routing
# then detours some branches round the macros: in P38 a later congestion
# pass took core_clk_tree_223251's guides from 1,973 um to 4,920 um, and
# that group, balanced with four delay cells at the tree stage, ended
# 1.2 ns behind the rest (core_clk window 1.267 ns on global routing's
# estimates, 1.440 ns after extraction). These procedures measure each
# node of a tree on the routes and take delay cells out of late nodes or
# put them into early ones, level by level from the top, and then move
# the whole tree with its root delay. The caller reroutes the changed nets
# incrementally between calls, since a removed or added cell changes the
# topology of the nets round it.
#
# Latency here is the slow corner's late arrival divided by the late derate
# (5%), which is the mean of early and late arrival that the insertion
# measure reads in a session with that corner alone.

set ::balance_derate 1.05

proc balance_sinks {inst} {
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] \
                     -filter "direction == input"] {
        set load [[sta::sta_to_db_pin $pin] getInst]
        if {[string match *clk*buf* [[$load getMaster] getName]]} {
            lappend sinks {*}[balance_sinks $load]
        } else {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc balance_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins] / $::balance_derate}]
}

proc balance_driver {inst} {
    set net [[$inst findITerm A] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# Delay cells ahead of a node, nearest first. The tree stage puts a
# clkbuf_16 first and the delay cells between it and the node (the entry
# keeps the trunk wire's antenna ratio), so the clkbuf_16 stays.
proc balance_delay_cells {inst} {
    set cells {}
    while 1 {
        set driver [balance_driver $inst]
        if {$driver eq "" || ![string match *_balance_delay* [$driver getName]]} break
        if {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"} break
        lappend cells $driver
        set inst $driver
    }
    return $cells
}

# A cell's own delay at the slow corner, from its input to its output
proc balance_cell_delay {inst} {
    set name [$inst getName]
    return [expr {([get_property [get_pins $name/X] arrival_max_rise] \
                   - [get_property [get_pins $name/A] arrival_max_rise]) / $::balance_derate}]
}

# The cell's loads move to its input net, and the cell and its output net go
proc balance_remove_cell {inst} {
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach term [$out_net getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

proc balance_location {inst} {
    set box [$inst getBBox]
    set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}]]
}

# Slow-corner delay cells for a gap, as the tree stage picks them
proc balance_delay_cell {gap} {
    if {$gap > 1.3} {
        return sky130_fd_sc_hd__clkdlybuf4s50_2
    } elseif {$gap > 0.7} {
        return sky130_fd_sc_hd__clkdlybuf4s25_2
    }
    return sky130_fd_sc_hd__clkbuf_2
}

# Nodes of a tree level with their sinks and latency, latest first
proc balance_nodes {clock level} {
    set nodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${clock}_tree_${level}\\d+\$" [$inst getName]]} {
            set sinks [balance_sinks $inst]
            lappend nodes [list $inst [balance_latency $sinks] [llength $sinks]]
        }
    }
    return [lsort -real -decreasing -index 1 $nodes]
}

proc balance_mean {clock} {
    return [balance_latency [all_registers -clock [get_clocks $clock] -clock_pins]]
}

proc balance_report {clock tag} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    set latencies [lmap pin $pins {expr {[get_property $pin arrival_max_rise] / $::balance_derate}}]
    puts [format "clock balance %s %-8s mean %.3f, from %.3f to %.3f (window %.3f)" $tag $clock \
        [balance_latency $pins] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
        [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
}

# One level: each node's latency is brought within tolerance of the
# target, by taking out delay cells (nearest the node first, while each
# takes the node nearer the target) or by putting a delay cell in. The plan reads every figure before the
# first edit, because timing cannot be read while incremental routing is
# open (EST-0104), and an edited net has no route until it is rerouted.
proc balance_plan {clock level target tolerance} {
    set plan {}
    foreach node [balance_nodes $clock $level] {
        lassign $node inst latency count
        set excess [expr {$latency - $target}]
        if {$excess > $tolerance} {
            set out {}
            foreach cell [balance_delay_cells $inst] {
                set delay [balance_cell_delay $cell]
                # only while the node comes nearer the target
                if {$delay >= 2 * $excess} break
                lappend out [$cell getName]
                set excess [expr {$excess - $delay}]
                if {$excess <= $tolerance} break
            }
            lappend plan [list remove [$inst getName] $out $excess]
        } elseif {-$excess > $tolerance} {
            lappend plan [list add [$inst getName] [balance_delay_cell [expr {-$excess}]] $excess]
        }
    }
    return [list $clock $level $target $tolerance $plan]
}

# The delay cells go in first (phase add) and out after (phase remove):
# insert_buffer after cells were taken out by hand within one incremental
# round stopped with EST-0104 (inconsistent parasitics state).
proc balance_apply {plan phase} {
    lassign $plan clock level target tolerance steps
    set block [ord::get_db_block]
    set count 0
    set late {}
    foreach step $steps {
        lassign $step action name cells excess
        if {$action ne $phase} continue
        set inst [$block findInst $name]
        if {$action eq "remove"} {
            foreach cell $cells {
                balance_remove_cell [$block findInst $cell]
                incr count
            }
            if {$excess > $tolerance} {
                lappend late [format "%s %.3f" $name $excess]
            }
        } else {
            insert_buffer -load_pins [get_pins $name/A] -buffer_cell $cells \
                -location [balance_location $inst] -buffer_name ${clock}_balance_delay \
                -net_name ${clock}_balance_delay
            incr count
        }
    }
    if {$phase eq "add"} {
        puts [format "clock balance %-8s level %d: target %.3f, %d delay cells in" $clock $level $target $count]
    } else {
        puts [format "clock balance %-8s level %d: target %.3f, %d delay cells out; late beyond reach: %s" \
            $clock $level $target $count $late]
    }
    return $count
}

# The root delay cells ahead of a tree (ahead of the root gate for the
# core) move the whole tree towards its mean
proc balance_root_plan {clock target tolerance} {
    set block [ord::get_db_block]
    set mean [balance_mean $clock]
    set plan [list $clock $mean $target]
    if {$mean - $target > $tolerance} {
        set cells {}
        foreach inst [$block getInsts] {
            if {[string match ${clock}_root_delay* [$inst getName]]} {
                lappend cells [list [$inst getName] [balance_cell_delay $inst]]
            }
        }
        set excess [expr {$mean - $target}]
        set out {}
        foreach entry [lsort -real -index 1 $cells] {
            lassign $entry name delay
            if {$delay >= 2 * $excess} break
            lappend out $name
            set excess [expr {$excess - $delay}]
        }
        lappend plan remove $out
    } elseif {$target - $mean > $tolerance} {
        lappend plan add [balance_delay_cell [expr {$target - $mean}]]
    } else {
        lappend plan none {}
    }
    return $plan
}

proc balance_root_apply {plan phase} {
    lassign $plan clock mean target action cells
    if {$action ne $phase} {
        return
    }
    set block [ord::get_db_block]
    set changed 0
    if {$action eq "remove"} {
        foreach name $cells {
            balance_remove_cell [$block findInst $name]
            incr changed -1
        }
    } else {
        insert_buffer -net [get_nets $clock] -buffer_cell $cells \
            -location [balance_location [$block findBTerm $clock]] \
            -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay
        incr changed
    }
    puts [format "clock balance %-8s root: mean %.3f against %.3f, %+d delay cells" $clock $mean $target $changed]
}
