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

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Extraction reorders each net's wires and drops the router's patches, so it
# runs in sessions of its own on the database as written, one for each of
# the kit's RC corners, side by side. The slow corner reads the maximum RC
# and the fast one the minimum, as the sign-off timing does. P19's ECO read
# nominal RC at both and gave -1.373 ns where sign-off gave -3.258 ns.
proc extract {name} {
    write_db $::stage_dir/$name.odb
    set sessions {}
    foreach rc {max min nom} {
        lappend sessions "EXTRACT_RC=$rc EXTRACT_ODB=$::stage_dir/$name.odb\
            EXTRACT_SPEF=$::stage_dir/${name}_$rc.spef openroad -no_init -exit flow/extract.tcl\
            > $::stage_dir/extract_${name}_$rc.log 2>&1 &"
    }
    exec sh -c "[join $sessions { }] wait"
    foreach rc {max min nom} {
        if {![file exists $::stage_dir/${name}_$rc.spef]} {
            error "eco: extraction of $name at $rc RC wrote no SPEF"
        }
    }
    read_spef -corner ss $::stage_dir/${name}_max.spef
    read_spef -corner ff $::stage_dir/${name}_min.spef
}

proc violations {} {
    set setup [sta::worst_slack_cmd max]
    unset_case_analysis [get_ports scan_en]
    set hold  [sta::worst_slack_cmd min]
    set_case_analysis 0 [get_ports scan_en]
    utl::teeStringBegin
    check_antennas
    set antenna_report [utl::teeStringEnd]
    set antennas 0
    regexp {Found (\d+) net violations} $antenna_report -> antennas
    set slew [sta::max_slew_violation_count]
    set cap  [sta::max_capacitance_violation_count]
    puts [format "eco figures: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, antenna nets %d" \
        [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $cap $antennas]
    return [list $setup $hold $slew $cap $antennas]
}

extract routed
set last_spef routed
lassign [violations] setup hold slew cap antennas

# ----------------------------------------------------------------------------
# One round of repair
# ----------------------------------------------------------------------------
# New and resized cells alone may move, so every placed cell is locked
# around the legalization and released after it.
if {$setup < 0 || $hold < 0 || $slew || $cap || $antennas} {
    set block [ord::get_db_block]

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

    global_route -start_incremental -allow_congestion
    repair_design
    repair_timing -setup -repair_tns 100
    # scan_en is released for hold repair, so the shift links from each Q to
    # the next SCD are repaired as well
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.02
    source flow/hold_links.tcl
    repair_link_hold 0.0
    set_case_analysis 0 [get_ports scan_en]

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
    set unrouted [lsort -unique $unrouted]
    foreach net $unrouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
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
    # Clock nets are held from repair_timing, but their antenna violations
    # are mended here too (P36: the repair stopped with ODB-0373 on a diode
    # for smp_clk's tree), so the hold is lifted from the nets around it.
    foreach net [clock_tree_nets] {
        $net setDoNotTouch 0
    }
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

    # The reroute keeps the routed wires and runs the router's own schedule
    # to the end (P19's cap of 3 left 12,726 violations). The router stops
    # with DRT-1231 where a pin next to a moved or new cell has lost its
    # access point, on a net that was not touched. That net is unrouted too
    # and the router starts again, a few times at most.
    set attempt 0
    while 1 {
        incr attempt
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $stage_dir/drc.rpt -verbose 1} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {$attempt >= 4 || [llength $pins] == 0} {
            error "eco: detailed_route failed (attempt $attempt): $message"
        }
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: no pin $pin in the block, after DRT-1231"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: DRT-1231 on $pin, net [$net getName] unrouted, attempt $attempt"
        }
    }
    puts "eco: [llength $changed] new or resized cells"

    extract eco
    set last_spef eco
    violations
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_db $stage_dir/eboli_prach.odb
foreach rc {max min nom} {
    file copy -force $stage_dir/${last_spef}_$rc.spef $stage_dir/final_$rc.spef
}
