# ----------------------------------------------------------------------------
# scan.tcl  Scan chain stitching by location after global placement
# ----------------------------------------------------------------------------

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)
set started   [clock seconds]

read_db $::env(PLACED_ODB)
read_mode_sdc func
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_dont_use {*lpflow* *probe* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# o21ai_0 beside and2_0 broke npc.2 in a trial GDS (10 places)
set_placement_padding -masters {sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0} -left 1 -right 1

set block   [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Discrete log table
# ----------------------------------------------------------------------------
# Global placement packs the discrete log table's gates against the west
# edge of the output unit's region, towards the engine's buses, and leaves
# the strip east of them empty. There they reach 0.23 to 0.51 pins per um2
# against 0.13 to 0.31 in the engine channel, and the patch held 61% of the
# 8,641 markers after four iterations of detailed routing (P31d). Their
# padding acts at legalization only (P34: 0.22 to 0.47 with four sites a
# side), and a placement blockage over the region spread the whole output
# unit and lengthened the design's wires by 13% (P35). So the table's gates
# and flops are stretched east, away from the region's west edge, until the
# easternmost reaches 10 um short of the region's east edge, before the
# chains are stitched on their places and legalized. On P31's global
# placement the gates lie at x 3,225 to 3,300 um, so the factor is 2.8.
# Their other cells stay where they are. (A factor of 2 left up to 0.39
# pins per um2, P36a.)
set table_region [$block findRegion output_strip]
if {$table_region eq "NULL"} {
    error "global placement left no region output_strip"
}
set table_box [lindex [$table_region getBoundaries] 0]
source flow/padding.tcl
set table_cells [dict keys $table_gates]
foreach inst [$block getInsts] {
    if {[string match u_output_unit.u_discrete_log_table.* [$inst getName]]} {
        lappend table_cells [$inst getName]
    }
}
set table_east [$table_box xMin]
foreach name $table_cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set table_east [expr {max($table_east, [[$inst getBBox] xMax])}]
}
set table_stretch [expr {double([$table_box xMax] - 10 * [$block getDbUnitsPerMicron] - [$table_box xMin]) \
    / max($table_east - [$table_box xMin], 1)}]
set stretched 0
foreach name $table_cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {$x < [$table_box xMin] || $y < [$table_box yMin] || $y >= [$table_box yMax]} continue
    set width [[$inst getMaster] getWidth]
    set x [expr {[$table_box xMin] + round($table_stretch * ($x - [$table_box xMin]))}]
    set x [expr {min($x, [$table_box xMax] - $width)}]
    $inst setLocation $x $y
    incr stretched
}
puts [format "discrete log table: %d of %d cells stretched east by %.2f" $stretched [llength $table_cells] $table_stretch]

# ----------------------------------------------------------------------------
# Placed timing before stitching
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set setup_before [sta::worst_slack -max]
set tns_before   [sta::total_negative_slack -max]
set hold_before  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Clock domain of every scan flop
# ----------------------------------------------------------------------------
# A clock pin is traced back through buffers, inverters and clock gates to
# the clock port that drives it.
proc single_input {inst} {
    set inputs {}
    set outputs 0
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$term isInputSignal]} { lappend inputs $term }
        if {[$term isOutputSignal]} { incr outputs }
    }
    if {[llength $inputs] == 1 && $outputs == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

proc clock_port {net} {
    if {[info exists ::port_of($net)]} {
        return $::port_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    foreach term [$net getITerms] {
        if {$port ne "" || ![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[string match *clkp_* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
        } else {
            set input [single_input $inst]
        }
        if {$input ne "" && [$input getNet] ne "NULL"} {
            set port [clock_port [$input getNet]]
        }
    }
    set ::port_of($net) $port
    return $port
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains {core_clk smp_clk fh_clk pclk}
set domain_flops [dict create]
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
    if {$port ni $domains} {
        error "[$inst getName] has no clock from a port ($port)"
    }
    set domain($inst) $port
    dict lappend domain_flops $port [list $inst {*}[centre $inst]]
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------
# Every domain gets enough chains for the 1,200-flop limit, and each spare
# scan port goes to the domain with the longest chains. Chains are numbered
# by domain in the order of the domain list, west to east inside a domain.
set chain_limit 1200
set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]

set spare $ports
foreach port $domains {
    set flop_count($port) [expr {[dict exists $domain_flops $port] ? [llength [dict get $domain_flops $port]] : 0}]
    set chain_count($port) [expr {($flop_count($port) + $chain_limit - 1) / $chain_limit}]
    incr spare -$chain_count($port)
}
if {$spare < 0} {
    error "[array get flop_count] flops need [expr {$ports - $spare}] chains, the block has $ports"
}
for {} {$spare > 0} {incr spare -1} {
    set longest [lindex $domains 0]
    foreach port $domains {
        if {$flop_count($port) * $chain_count($longest) > $flop_count($longest) * $chain_count($port)} { set longest $port }
    }
    incr chain_count($longest)
}

set chain_plan {}
set next 0
foreach port $domains {
    set numbers {}
    for {set index 0} {$index < $chain_count($port)} {incr index} { lappend numbers $next; incr next }
    dict set chain_plan $port $numbers
    puts [format "scan domain %-9s %6d flops in chains %s" $port $flop_count($port) $numbers]
}

# The constraints time each chain's ports on its own clock
if {[info exists ::chain_clock]} {
    foreach {port numbers} $chain_plan {
        foreach chain $numbers {
            if {[lindex $::chain_clock $chain] ne $port} {
                error "chain $chain holds $port flops, the constraints time its ports on [lindex $::chain_clock $chain]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------
# Found by name (stage1 of sync_2ff and reset_sync) and by a data input that
# comes from a flop of another domain through buffers alone.
proc data_driver {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[info exists ::domain($inst)]} { return $inst }
        set input [single_input $inst]
        if {$input ne "" && [$input getNet] ne "NULL"} {
            return [data_driver [$input getNet]]
        }
    }
    return ""
}

set first_stages 0
foreach {port flops} $domain_flops {
    foreach flop $flops {
        set inst [lindex $flop 0]
        set data_net [[$inst findITerm D] getNet]
        set driver [expr {$data_net eq "NULL" ? "" : [data_driver $data_net]}]
        if {[string match *stage1* [$inst getName]]
            || ($driver ne "" && $domain($driver) ne $port)} {
            set first_stage($inst) 1
            incr first_stages
        }
    }
}
puts "scan synchronizer first stages: $first_stages"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each domain is cut by x into one region per chain with equal flop counts.
# A region is walked along a Hilbert curve scaled to its box, which starts
# at the south-west corner and ends at the south-east corner, so every chain
# starts and ends at the south edge where the scan ports are. The curve
# keeps clusters of flops together, which a serpentine of columns cuts into
# strips (20% more wire on this floorplan).
proc hilbert {x y side} {
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set upper [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $upper)}]
        if {!$upper} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc curve_order {flops} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set x_low  [tcl::mathfunc::min {*}$xs]
    set y_low  [tcl::mathfunc::min {*}$ys]
    set width  [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x_low))}]
    set height [expr {max(1.0, double([tcl::mathfunc::max {*}$ys] - $y_low))}]
    set side 1024

    set keyed {}
    foreach flop $flops {
        set x [expr {min($side - 1, int(([lindex $flop 1] - $x_low) / $width * $side))}]
        set y [expr {min($side - 1, int(([lindex $flop 2] - $y_low) / $height * $side))}]
        lappend keyed [list [hilbert $x $y $side] $flop]
    }
    return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# Crossed links left where the curve turns are undone by reversing any
# stretch of up to 40 flops that makes the chain shorter (2-opt). The scan
# ports stay fixed at both ends.
proc distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

proc untangle {order first last} {
    set order [list $first {*}$order $last]
    set end [expr {[llength $order] - 1}]
    for {set pass 0} {$pass < 8} {incr pass} {
        set changed 0
        for {set i 0} {$i < $end - 2} {incr i} {
            set a [lindex $order $i]
            set b [lindex $order [expr {$i + 1}]]
            set link [distance $a $b]
            for {set j [expr {$i + 2}]} {$j < min($end, $i + 41)} {incr j} {
                set c [lindex $order $j]
                set d [lindex $order [expr {$j + 1}]]
                if {[distance $a $c] + [distance $b $d] < $link + [distance $c $d]} {
                    set order [lreplace $order [expr {$i + 1}] $j \
                        {*}[lreverse [lrange $order [expr {$i + 1}] $j]]]
                    set b [lindex $order [expr {$i + 1}]]
                    set link [distance $a $b]
                    incr changed
                }
            }
        }
        if {!$changed} break
    }
    return [lrange $order 1 end-1]
}

proc port_point {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {port chains} $chain_plan {
    set flops [lsort -integer -index 1 [dict get $domain_flops $port]]
    set total [llength $flops]
    set count [llength $chains]
    set start 0
    foreach chain $chains {
        set size [expr {$total / $count + ([lsearch $chains $chain] < $total % $count)}]
        if {$size > $chain_limit} {
            error "chain $chain of $port needs $size flops, more than $chain_limit"
        }
        set order [curve_order [lrange $flops $start [expr {$start + $size - 1}]]]
        set order [untangle $order [port_point "scan_in\[$chain\]"] [port_point "scan_out\[$chain\]"]]
        incr start $size

        # The scan output must not follow a flop that samples another domain,
        # so the last flop that is not a first stage moves to the end.
        set last [expr {[llength $order] - 1}]
        while {[info exists first_stage([lindex $order $last 0])]} { incr last -1 }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set chain_order($chain) [lmap flop $order {lindex $flop 0}]
        set chain_domain($chain) $port
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SCD leaves the flop's own Q and takes the previous flop's Q. The last Q
# takes over the scan output from its tie cell.
proc pin_xy {term} {
    lassign [$term getAvgXY] found x y
    if {$found} { return [list $x $y] }
    return [centre [$term getInst]]
}

set ties {}
set wire_total 0.0
foreach chain [lsort -integer [array names chain_order]] {
    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_input getNet]
    lassign [centre [lindex [$scan_input getBPins] 0]] from_x from_y
    set wire 0.0

    foreach inst $chain_order($chain) {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        lassign [pin_xy $scan_data] x y
        set wire [expr {$wire + abs($x - $from_x) + abs($y - $from_y)}]

        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
        lassign [pin_xy $output] from_x from_y
    }

    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_output getNet]
    $scan_output disconnect
    $scan_output connect $previous
    set loads [llength [$tie_net getBTerms]]
    foreach term [$tie_net getITerms] {
        if {[$term isInputSignal]} { incr loads }
    }
    if {!$loads} {
        foreach term [$tie_net getITerms] {
            lappend ties [$term getInst]
            $term disconnect
        }
        odb::dbNet_destroy $tie_net
    }
    lassign [centre [lindex [$scan_output getBPins] 0]] x y
    set wire [expr {$wire + abs($x - $from_x) + abs($y - $from_y)}]
    set wire_total [expr {$wire_total + $wire}]

    set chain_wire($chain) [expr {$wire / $microns / 1000.0}]
    puts [format "scan chain %2d %-9s %5d flops %7.2f mm" $chain $chain_domain($chain) \
        [llength $chain_order($chain)] $chain_wire($chain)]
}

foreach tie [lsort -unique $ties] {
    set loaded 0
    foreach term [$tie getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set loaded 1 }
    }
    if {!$loaded} { odb::dbInst_destroy $tie }
}
puts [format "scan wire %.1f mm between pins" [expr {$wire_total / $microns / 1000.0}]]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# The chains are stitched on the global placement, which is legalized here
# so that the floorplan checks read legal positions. Repair follows in the
# placement stage, for the scan nets as for every other. The detailed placer
# crashed in its padding check with the sample strip's region in place
# (signal 11 in dpl::PlacementDRC::checkPadding), so the strips' regions go
# first. The cells that global placement held are released for
# legalization, since a fixed cell over a tap cannot be legalized, and held
# again after it.
foreach name {sample_strip output_strip} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        error "global placement left no region $name"
    }
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

set firm_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        lappend firm_cells $inst
        $inst setPlacementStatus PLACED
    }
}
source flow/padding.tcl
detailed_placement
foreach inst $firm_cells {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing after stitching
# ----------------------------------------------------------------------------
estimate_parasitics -placement
puts [format "scan placed setup WNS %.3f ns to %.3f ns, TNS %.1f ns to %.1f ns, hold WNS %.3f ns to %.3f ns" \
    $setup_before [sta::worst_slack -max] $tns_before [sta::total_negative_slack -max] \
    $hold_before [sta::worst_slack -min]]
report_design_area

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_db $stage_dir/eboli_prach.odb
write_verilog $stage_dir/eboli_prach.v

set list [open $stage_dir/chains.txt w]
foreach chain [lsort -integer [array names chain_order]] {
    puts $list "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $chain_order($chain)] $chain_domain($chain)"
    set position 0
    foreach inst $chain_order($chain) {
        puts $list "$chain [incr position] [$inst getName] $chain_domain($chain)"
    }
}
close $list

puts "scan stage: [expr {[clock seconds] - $started}] s"
