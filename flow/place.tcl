# ----------------------------------------------------------------------------
# place.tcl  Timing-driven placement and electrical repair
# ----------------------------------------------------------------------------

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(FLOORPLAN_ODB)
read_mode_sdc func
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_dont_use {*lpflow* *probe* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.3

# conb_1 abutting some cells breaks npc.2 in the GDS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Root gate and its control at the corner
# ----------------------------------------------------------------------------
# Every cell on the ungated core clock (the root gate, the core reset
# synchronizer and the gate control flops) is fixed beside the core_clk pin
# before global placement. Left free, the placer pulled the gate 1.5 mm into
# the core, towards the cells its enable logic reads.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set corner_cells {}
foreach term [[$block findNet core_clk] getITerms] {
    set inst [$term getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set corner_cells [linsert $corner_cells 0 $inst]
    } else {
        lappend corner_cells $inst
    }
}

set corner_rows {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] < [$core yMin] + 4 * 2720} {
        lappend corner_rows [list [lindex $origin 1] $row]
    }
}
set corner_rows [lsort -integer -index 0 $corner_rows]

# Taps already stand in these rows, so each cell takes the next free span
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] + 4 * 2720 && [$box xMin] < [$core xMin] + 200 * $units} {
        lappend taken [list [$box yMin] [$box xMin] [$box xMax]]
    }
}

set site_step 460
set gap [expr {2 * $site_step}]
set row_index 0
set x [expr {[$core xMin] + 20 * $units}]
foreach inst $corner_cells {
    set width [[$inst getMaster] getWidth]
    set clear 0
    while {!$clear} {
        lassign [lindex $corner_rows $row_index] y row
        set clear 1
        foreach span $taken {
            lassign $span span_y span_x0 span_x1
            if {$span_y == $y && $x < $span_x1 + $gap && $x + $width + $gap > $span_x0} {
                set x [expr {$span_x1 + $gap}]
                set clear 0
            }
        }
        if {$x + $width > [$core xMin] + 120 * $units} {
            incr row_index
            set x [expr {[$core xMin] + 20 * $units}]
            set clear 0
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [list $y $x [expr {$x + $width}]]
    puts [format "corner %-48s %8.2f %8.2f" [$inst getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set x [expr {$x + $width + $gap}]
}

# ----------------------------------------------------------------------------
# Sample domain in the west strip
# ----------------------------------------------------------------------------
# The capture column stands between the west pins and the rest of the core,
# with 180 um channels between its banks. Left free, the placer spread the
# sample chain up to 1.9 mm east, towards its configuration registers, and
# several thousand of its nets had to cross the column, which the global
# router could not fit. Every cell whose output reaches only sample-domain
# flops is therefore held in the strip west of the column. The region is
# inclusive, so repair buffers may stand in it as well. The strip is 744 um
# wide: held to the plan's 444 um, the 0.43 mm2 of sample logic stretched
# along the strip and its multipliers missed setup by 7.6 ns.
# The storage flops of smp2core_fifo stay out of the strip. They are read on
# the core side, so only the write bus then has to cross the column.
set sample_flops [dict create]
foreach term [[$block findNet smp_clk] getITerms] {
    set name [[$term getInst] getName]
    if {[string match u_smp2core_fifo.storage* $name]} continue
    dict set sample_flops $name 1
}

set reach [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set clock [expr {[dict exists $sample_flops [$inst getName]] ? "smp" : "other"}]
    set queue {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        if {[[$term getMTerm] getName] in {CLK SCE SCD RESET_B SET_B clk0 clk1}} continue
        lappend queue [$term getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set driver [$term getInst]
            if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
            set name [$driver getName]
            if {[dict exists $reach $name] && $clock in [dict get $reach $name]} continue
            dict lappend reach $name $clock
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
}

set region [odb::dbRegion_create $block sample_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {[$core yMin] + 30 * $units}] \
    [expr {[$core xMin] + 744 * $units}] [$core yMax]
set group [odb::dbGroup_create $region sample_logic]
set members 0
foreach name [concat [dict keys $sample_flops] [dict keys $reach]] {
    if {[dict exists $reach $name] && [dict get $reach $name] ne "smp"} continue
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential] && ![dict exists $reach $name]} continue
    $group addInst $inst
    incr members
}
puts "sample strip: $members cells"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Cells take a fifth of the free area, so a local density of 0.55 lets each
# unit gather at the banks it serves without crowding the channels. One
# timing-driven round late in the spreading is kept, because each round
# repairs every net at the slow corner and took half an hour at full size.
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -density 0.55

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
estimate_parasitics -placement
repair_design
report_design_area

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
# The detailed placer crashed in its padding check with the region in place
# (signal 11 in dpl::PlacementDRC::checkPadding). Global placement has put
# the sample cells in the strip by then, so the region is removed first.
write_db $stage_dir/global.odb
foreach inst [$group getInsts] {
    $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# repair_design resizes fixed cells too, and the core reset synchronizer's
# second stage then grew over a tap (sdfrtp_4 on commit f3dd983). The corner
# cells are released for legalization and fixed again after it.
foreach inst $corner_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $corner_cells {
    $inst setPlacementStatus FIRM
}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_db $stage_dir/eboli_prach.odb
