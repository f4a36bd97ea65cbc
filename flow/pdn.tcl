# ----------------------------------------------------------------------------
# pdn.tcl  Supply nets, met1 rails, met4 straps and SRAM feeds
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set met1  [$tech findLayer met1]
set met3  [$tech findLayer met3]
set met4  [$tech findLayer met4]

proc um {value} {
    return [expr {round($value * $::units)}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power vccd1 -ground vssd1

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The grid ends at met4, because met5 belongs to the chip's straps. The met4
# straps are the block's supply pins, where the chip's met5 lands. They stop
# 20 um short of every SRAM, where the SRAM feeds below take over.
set feed_reach 20.0
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block $met4 \
        [expr {[$box xMin] - [um 12]}] [expr {[$box yMin] - [um [expr {$feed_reach + 2}]]}] \
        [expr {[$box xMax] + [um 12]}] [expr {[$box yMax] + [um [expr {$feed_reach + 2}]]}]]
}

define_pdn_grid -name core_grid -voltage_domains Core -pins met4
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 54.28 -offset 13.57
add_pdn_connect -grid core_grid -layers {met1 met4}
pdngen

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# ----------------------------------------------------------------------------
# SRAM feeds
# ----------------------------------------------------------------------------
# Each SRAM rings its array with vssd1 outside vccd1, both upright on met4.
# The vssd1 verticals are open at their ends, so a strap of their own width
# lies on each and runs 20 um out into the rows above and below. The vccd1
# verticals are closed in by blockages at both ends and are reached by a
# 0.46 um riser in the 0.76 um gap beside them, with a short jog across 5 um
# inside the corner. The rows beyond the 10 um halo give every strap and
# riser its vias from the met1 rails.
set stack {M1M2_PR M2M3_PR M3M4_PR}

proc add_wire {net layer x0 y0 x1 y1} {
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
    return $wire
}

proc add_rail_vias {net wire x y_low y_high} {
    foreach rail [$net getSWires] {
        foreach shape [$rail getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $::met1} continue
            if {[$shape xMin] > [um $x] || [$shape xMax] < [um $x]} continue
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$y < [um $y_low] || $y > [um $y_high]} continue
            foreach name $::stack {
                odb::dbSBox_create $wire [$::tech findVia $name] [um $x] $y STRIPE
            }
            # The stacked vias leave a met3 pad of 0.13 um2 against the
            # 0.24 um2 minimum area (m3.6), so a 0.52 um square is added
            odb::dbSBox_create $wire $::met3 [expr {[um $x] - [um 0.26]}] [expr {$y - [um 0.26]}] \
                [expr {[um $x] + [um 0.26]}] [expr {$y + [um 0.26]}] STRIPE
        }
    }
}

set vss [$block findNet vssd1]
set vcc [$block findNet vccd1]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box    [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $units}]
    set top    [expr {double([$box yMax]) / $units}]
    set low    [expr {$bottom - $feed_reach}]
    set high   [expr {$top + $feed_reach}]

    set verticals {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne $vss && $net ne $vcc} continue
        foreach geometry [$term getGeometries] {
            lassign $geometry layer rect
            if {$layer ne $met4} continue
            lappend verticals [list $net \
                [expr {double([$rect xMin]) / $units}] [expr {double([$rect xMax]) / $units}]]
        }
    }
    set middle [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]

    foreach vertical $verticals {
        lassign $vertical net x0 x1
        set centre [expr {($x0 + $x1) / 2}]
        if {$net eq $vss} {
            set wire [add_wire $vss $met4 $x0 $low $x1 $high]
            add_rail_vias $vss $wire $centre $low [expr {$bottom - 10}]
            add_rail_vias $vss $wire $centre [expr {$top + 10}] $high
            continue
        }
        if {$centre < $middle} {
            set riser_x0 [expr {$x0 - 1.36}]
            set riser_x1 [expr {$x0 - 0.90}]
            set jog_x0   $riser_x0
            set jog_x1   [expr {$x0 + 0.50}]
        } else {
            set riser_x0 [expr {$x1 + 0.90}]
            set riser_x1 [expr {$x1 + 1.36}]
            set jog_x0   [expr {$x1 - 0.50}]
            set jog_x1   $riser_x1
        }
        set riser [expr {($riser_x0 + $riser_x1) / 2}]
        set wire [add_wire $vcc $met4 $riser_x0 $low $riser_x1 [expr {$bottom + 10}]]
        odb::dbSBox_create $wire $met4 [um $jog_x0] [um [expr {$bottom + 8}]] \
            [um $jog_x1] [um [expr {$bottom + 10}]] STRIPE
        add_rail_vias $vcc $wire $riser $low [expr {$bottom - 10}]
        set wire [add_wire $vcc $met4 $riser_x0 [expr {$top - 10}] $riser_x1 $high]
        odb::dbSBox_create $wire $met4 [um $jog_x0] [um [expr {$top - 10}]] \
            [um $jog_x1] [um [expr {$top - 8}]] STRIPE
        add_rail_vias $vcc $wire $riser [expr {$top + 10}] $high
    }
}
