# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan targets
# ----------------------------------------------------------------------------

read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc verdict {name faults {detail ""}} {
    if {[llength $faults]} {
        puts "check $name: FAIL ([llength $faults]) [lindex $faults 0]"
        foreach fault [lrange $faults 1 9] {
            puts "    $fault"
        }
        incr ::failures
    } else {
        puts "check $name: pass $detail"
    }
}

proc um {value} {
    return [format %.2f [expr {$value / $::units}]]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set utilization_target 46.0
set utilization_margin 4.0
set halo               10.0
set signal_layers      {met1 met2 met3 met4}
set orientation {
    u_cap_a0_0 R0  u_cap_a0_1 R0  u_cap_a1_0 R0  u_cap_a1_1 R0
    u_work_0   R0  u_work_1   R0  u_work_2   MX  u_work_3   MX
    u_kern_0   MX  u_kern_1   MX
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, as the outline was sized
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst }
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
set faults {}
if {abs($utilization - $utilization_target) > $utilization_margin} {
    lappend faults [format "utilization %.1f%%, target %.0f%% within %.0f points" \
        $utilization $utilization_target $utilization_margin]
}
verdict utilization $faults [format "(%.1f%%)" $utilization]

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
set faults {}
foreach {name wanted} $orientation {
    set found ""
    foreach inst $macros {
        if {[$inst getName] in [list $name.u_macro $name/u_macro]} { set found $inst }
    }
    if {$found eq ""} {
        lappend faults "$name not found"
    } elseif {[$found getOrient] ne $wanted} {
        lappend faults "$name is [$found getOrient], $wanted planned"
    }
}
verdict orientation $faults "([llength $macros] macros)"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set faults {}
set margin [expr {round($halo * $units)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] <= [$keepout xMin] - $margin || [$box xMin] >= [$keepout xMax] + $margin} continue
        if {[$box yMax] <= [$keepout yMin] - $margin || [$box yMin] >= [$keepout yMax] + $margin} continue
        lappend faults "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) inside the halo of [$macro getName]"
    }
}
verdict keepouts $faults "(${halo} um round each macro)"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_box {term} {
    foreach pin [$term getBPins] {
        return [$pin getBBox]
    }
    return ""
}

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band   [expr {round(150 * $units)}]
set faults {}
set apb_west  [$die xMax]
set test_east [$die xMin]
foreach term [$block getBTerms] {
    set name [$term getName]
    set box  [pin_box $term]
    if {$box eq ""} {
        lappend faults "$name has no pin"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west  [expr {[$box xMin] <= [$die xMin]}]
    set east  [expr {[$box xMax] >= [$die xMax]}]
    set south [expr {[$box yMin] <= [$die yMin]}]
    set mid   [expr {abs($y - $middle) <= $band}]
    switch -glob -- $name {
        iq_* - smp_clk {
            if {!$west || !$mid} { lappend faults "$name not at mid-height on the west edge" }
        }
        bin_* - fh_clk {
            if {!$east || !$mid} { lappend faults "$name not at mid-height on the east edge" }
        }
        apb_* - pclk {
            if {!$south} { lappend faults "$name not on the south edge" }
            set apb_west [expr {min($apb_west, $x)}]
        }
        core_clk - rst_n {
            if {!$south || $x > [$core xMin] + round(100 * $units)} {
                lappend faults "$name not at the south-west corner"
            }
        }
        test_mode - scan_en - scan_in* - scan_out* {
            if {!$south} { lappend faults "$name not on the south edge" }
            set test_east [expr {max($test_east, $x)}]
        }
        vccd1 - vssd1 { }
        default {
            lappend faults "$name has no planned side"
        }
    }
}
if {$test_east >= $apb_west} {
    lappend faults "test pins reach [um $test_east] um, east of the register pins at [um $apb_west] um"
}
verdict pin_sides $faults

# ----------------------------------------------------------------------------
# SRAM pin registers
# ----------------------------------------------------------------------------
# Each SRAM output drives registers alone and each input is driven by a
# register or a tie cell, with the register within the reach that the
# output capacitance limit allows (specification, section 10.2). Repair
# buffers between pin and register are followed, hold repair's delay
# buffers among them: P38's hold repair put a clkdlybuf4s50_1 ahead of 72
# SRAM inputs, whose registers stay where they were placed.
set pin_reach 120.0

proc pin_center {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc is_buffer {inst} {
    return [regexp {__((clk)?buf_\d+|clkdlybuf4s\d+_\d+)$} [[$inst getMaster] getName]]
}

proc register_ends {term} {
    set ends {}
    set queue [list $term]
    while {[llength $queue]} {
        set here [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set net [$here getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq [$here getInst]} continue
            if {[$here isOutputSignal] && ![$other isInputSignal]} continue
            if {[$here isInputSignal] && ![$other isOutputSignal]} continue
            set inst [$other getInst]
            if {[is_buffer $inst]} {
                set next [expr {[$other isInputSignal] ? "X" : "A"}]
                lappend queue [$inst findITerm $next]
            } else {
                lappend ends $other
            }
        }
    }
    return $ends
}

set faults {}
set checked 0
set farthest 0.0
foreach macro $macros {
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match clk* [[$term getMTerm] getName]]} continue
        set pin "[$macro getName]/[[$term getMTerm] getName]"
        lassign [pin_center $term] pin_x pin_y
        foreach end [register_ends $term] {
            set inst [$end getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend faults "$pin shares its net with [$inst getName]"
                continue
            }
            if {[string match *conb* [$master getName]]} continue
            if {![$master isSequential]} {
                lappend faults "$pin reaches [$inst getName] ([$master getName]), not a register"
                continue
            }
            lassign [pin_center $end] end_x end_y
            set distance [expr {(abs($end_x - $pin_x) + abs($end_y - $pin_y)) / $units}]
            set farthest [expr {max($farthest, $distance)}]
            incr checked
            if {$distance > $pin_reach} {
                lappend faults [format "%s register %s at %.0f um" $pin [$inst getName] $distance]
            }
        }
    }
}
verdict pin_registers $faults [format "(%d registers, farthest %.0f um, reach %.0f um)" $checked $farthest $pin_reach]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set faults {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $signal_layers} { lappend faults "pin [$term getName] on $layer" }
        }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer ni $signal_layers} { lappend faults "[$net getName] wire on $layer" }
        }
    }
}
set top [$block getMaxRoutingLayer]
if {$top <= 0 || [[[ord::get_db_tech] findRoutingLayer $top] getName] ni $signal_layers} {
    lappend faults "routing layers not limited to met4 (top level $top)"
}
verdict layers $faults "(met1 to met4)"

if {$failures} {
    error "$failures floorplan checks failed"
}
