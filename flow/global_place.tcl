# ----------------------------------------------------------------------------
# global_place.tcl  Fixed cells, the sample strip and timing-driven global
#                   placement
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
# Sample domain in the west strip, output unit in the east strip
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
#
# The output unit is held in the east strip in the same way. Left free, its
# input registers and alignment stage followed the permute unit's load bus
# to x 1,250 to 1,750 um, and the alignment's rounding and saturation then
# ran 1.7 mm east to the bin registers beside the fronthaul FIFO in one
# cycle (P27: -0.170 ns at global routing, 15 repeaters). In the strip only
# register-to-register wires cross the die: the load bus, the read data from
# the engine and the read index back to it.
proc flop_class {name} {
    if {[dict exists $::sample_flops $name]} { return smp }
    if {[string match u_output_unit.* $name]} { return out }
    return other
}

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
    set class [flop_class [$inst getName]]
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
            if {[dict exists $reach $name] && $class in [dict get $reach $name]} continue
            dict lappend reach $name $class
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
}

# Members of a strip: the class's flops and every cell that reaches them alone
proc strip_region {name class x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region ${name}_logic]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[[$inst getMaster] isSequential]} {
            if {[flop_class $inst_name] ne $class} continue
        } elseif {![dict exists $::reach $inst_name] || [dict get $::reach $inst_name] ne $class} {
            continue
        }
        $group addInst $inst
        incr members
    }
    puts "$name: $members cells"
}

strip_region sample_strip smp [$core xMin] [expr {[$core yMin] + 30 * $units}] \
    [expr {[$core xMin] + 744 * $units}] [$core yMax]
strip_region output_strip out [expr {[$core xMin] + 3180 * $units}] [expr {[$core yMin] + 30 * $units}] \
    [$core xMax] [expr {[$core yMax] - 30 * $units}]

# ----------------------------------------------------------------------------
# SRAM pin registers
# ----------------------------------------------------------------------------
# The macro's view allows 27.56 fF on an output. Less the register's input
# (1.8 fF) that leaves about 25.8 fF, which is 120 um of met3 at the flow's
# 0.215 fF/um, the highest of met1 to met4. Every register that an SRAM
# output drives, and every register that drives an SRAM input of one macro
# alone, is therefore set in the rows just outside the macro's halo next to
# its pin, and fixed there for global placement and repair. The floorplan
# check holds each within 120 um of its pin.
set halo_step  [expr {11 * $units}]
set row_step   2720
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc row_free {spans y x0 x1} {
    foreach span $spans {
        lassign $span span_y span_x0 span_x1
        if {$span_y == $y && $x0 < $span_x1 && $x1 > $span_x0} {
            return 0
        }
    }
    return 1
}

set pin_registers {}
set pin_spans {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match clk* [[$term getMTerm] getName]]} continue
        set registers {}
        set macros 0
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock]} {
                incr macros
                continue
            }
            if {![[$inst getMaster] isSequential]} continue
            set pin_name [[$other getMTerm] getName]
            if {[$term isOutputSignal] && $pin_name eq "D"} {
                lappend registers $inst
            } elseif {[$term isInputSignal] && $pin_name eq "Q"} {
                lappend registers $inst
            }
        }
        if {$macros != 1} continue

        lassign [$term getAvgXY] found pin_x pin_y
        set sides [list \
            left   [expr {$pin_x - [$box xMin]}] right [expr {[$box xMax] - $pin_x}] \
            bottom [expr {$pin_y - [$box yMin]}] top   [expr {[$box yMax] - $pin_y}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]

        foreach register $registers {
            if {$register in $pin_registers} continue
            set width [[$register getMaster] getWidth]
            for {set step 0} {$step < 40} {incr step} {
                switch $side {
                    bottom {
                        set row [expr {(([$box yMin] - $halo_step - [$core yMin]) / $row_step) - 1 - $step}]
                        set y [expr {[$core yMin] + $row * $row_step}]
                        set x [expr {$pin_x - $width / 2}]
                    }
                    top {
                        set row [expr {(([$box yMax] + $halo_step - [$core yMin] + $row_step - 1) / $row_step) + $step}]
                        set y [expr {[$core yMin] + $row * $row_step}]
                        set x [expr {$pin_x - $width / 2}]
                    }
                    left {
                        set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_step) * $row_step}]
                        set x [expr {[$box xMin] - $halo_step - $width - $step * $width}]
                    }
                    right {
                        set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_step) * $row_step}]
                        set x [expr {[$box xMax] + $halo_step + $step * $width}]
                    }
                }
                set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
                if {[row_free $pin_spans $y $x [expr {$x + $width}]]} break
            }
            $register setOrient [dict get $row_orient $y]
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lappend pin_spans [list $y $x [expr {$x + $width}]]
            lappend pin_registers $register
        }
    }
}
puts "pin registers: [llength $pin_registers] placed beside their SRAM pins"

# ----------------------------------------------------------------------------
# Channel registers
# ----------------------------------------------------------------------------
# A pin register whose data comes from a register of its own, with no logic
# between, is the second of two write or read-address stages (specification,
# section 10.2). That first register is set at the macro's edge that faces
# the engine channel, the edge of the read data pins. Both of its nets have
# two pins, so the placer would leave it anywhere along the route, beside
# the pin register as well, and the route round the macro would fall back
# into the multiplexer's cycle. Until the chains are stitched, each scan
# flop's own Q also feeds its SCD, which is not counted as a load.
proc nearest_side {box x y} {
    set sides [list \
        left   [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] top   [expr {[$box yMax] - $y}]]
    return [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
}

set channel_registers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]

    set read_x 0
    set read_y 0
    set read_pins 0
    foreach term [$macro getITerms] {
        if {![string match dout1* [[$term getMTerm] getName]]} continue
        lassign [$term getAvgXY] found x y
        if {!$found} continue
        incr read_x $x
        incr read_y $y
        incr read_pins
    }
    if {!$read_pins} continue
    set side [nearest_side $box [expr {$read_x / $read_pins}] [expr {$read_y / $read_pins}]]

    foreach term [$macro getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set pin_register ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "Q"} {
                set pin_register [$other getInst]
            }
        }
        if {$pin_register eq "" || $pin_register ni $pin_registers} continue
        set data [[$pin_register findITerm D] getNet]
        if {$data eq "NULL"} continue
        set source ""
        set loads 0
        foreach other [$data getITerms] {
            if {[$other isOutputSignal]} {
                set source [$other getInst]
            } elseif {[[$other getMTerm] getName] ne "SCD"} {
                incr loads
            }
        }
        if {$source eq "" || $loads != 1 || [llength [$data getBTerms]]} continue
        if {![[$source getMaster] isSequential] || [[$source findITerm Q] getNet] ne $data} continue
        if {$source in $pin_registers || $source in $channel_registers} continue

        set width [[$source getMaster] getWidth]
        set location [$pin_register getLocation]
        set clamp_x [expr {min(max([lindex $location 0], [$box xMin]), [$box xMax] - $width)}]
        set clamp_y [expr {min(max([lindex $location 1], [$box yMin]), [$box yMax] - $row_step)}]
        for {set step 0} {$step < 60} {incr step} {
            switch $side {
                bottom {
                    set row [expr {(([$box yMin] - $halo_step - [$core yMin]) / $row_step) - 1 - $step}]
                    set y [expr {[$core yMin] + $row * $row_step}]
                    set x $clamp_x
                }
                top {
                    set row [expr {(([$box yMax] + $halo_step - [$core yMin] + $row_step - 1) / $row_step) + $step}]
                    set y [expr {[$core yMin] + $row * $row_step}]
                    set x $clamp_x
                }
                left {
                    set y [expr {[$core yMin] + (($clamp_y - [$core yMin]) / $row_step) * $row_step}]
                    set x [expr {[$box xMin] - $halo_step - $width - $step * $width}]
                }
                right {
                    set y [expr {[$core yMin] + (($clamp_y - [$core yMin]) / $row_step) * $row_step}]
                    set x [expr {[$box xMax] + $halo_step + $step * $width}]
                }
            }
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
            if {[row_free $pin_spans $y $x [expr {$x + $width}]]} break
        }
        $source setOrient [dict get $row_orient $y]
        $source setLocation $x $y
        $source setPlacementStatus FIRM
        lappend pin_spans [list $y $x [expr {$x + $width}]]
        lappend channel_registers $source
    }
}
puts "channel registers: [llength $channel_registers] placed at the channel edge"

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------
source flow/padding.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# At a density of 0.55 the engine, permute and output logic filled the
# engine channel to 0.55 (P21: 177,513 um2 of cells in 1,350 by 240 um)
# while the east strip held 0.10, and global routing's first pass left 508
# overflow there. A density of 0.45 everywhere cut the channel's share of it
# by half but lengthened all wires by 15% and overflowed 1,533 (P22), so
# only the channel is held lower: a partial blockage takes 35% of its sites
# for global placement alone, and is removed before any later step reads it.
# Holding the corridor from the sample strip to the channel to 65% as well
# (P24, routed as P26) pushed its logic into the capture column's other
# gaps: 4,101 overflow against P23's 478, so only the channel is held.
set work_banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_work_\d} [$inst getName]]} {
        lappend work_banks [$inst getBBox]
    }
}
set halo [expr {10 * $units}]
set channel_x0 [tcl::mathfunc::min {*}[lmap box $work_banks {$box xMin}]]
set channel_x1 [tcl::mathfunc::max {*}[lmap box $work_banks {$box xMax}]]
set middle     [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_y0 [expr {[tcl::mathfunc::max {*}[lmap box $work_banks {expr {[$box yMax] < $middle ? [$box yMax] : 0}}]] + $halo}]
set channel_y1 [expr {[tcl::mathfunc::min {*}[lmap box $work_banks {expr {[$box yMin] > $middle ? [$box yMin] : [$core yMax]}}]] - $halo}]
set channel_blockage [odb::dbBlockage_create $block $channel_x0 $channel_y0 $channel_x1 $channel_y1]
$channel_blockage setMaxDensity 65.0
puts [format "engine channel blockage: %.1f %.1f %.1f %.1f, max density 65%%" \
    [expr {double($channel_x0) / $units}] [expr {double($channel_y0) / $units}] \
    [expr {double($channel_x1) / $units}] [expr {double($channel_y1) / $units}]]

# One timing-driven round late in the spreading is kept, because each round
# repairs every net at the slow corner. That round takes about 45 of the
# stage's 60 minutes (P20), so CI places without it (TIMING_DRIVEN=0). The
# plain placement then read -5.03 ns and -254 ns TNS after repair, against
# -3.21 ns and -22 ns with the round.
if {$::env(TIMING_DRIVEN)} {
    global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -density 0.55
} else {
    global_placement -density 0.55
}
odb::dbBlockage_destroy $channel_blockage

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
# The strips' regions stay in the database for the scan stage, which
# legalizes the placement.
write_db $stage_dir/eboli_prach.odb
