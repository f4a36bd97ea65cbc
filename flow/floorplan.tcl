# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, scan flops, taps and grid
# ----------------------------------------------------------------------------

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design eboli_prach
read_mode_sdc func
source $platform/setRC.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is 7610 sites by 858 rows (3500.60 by 2333.76 um, aspect 1.50),
# sized from the placed cell area of the first full netlist (0.88 mm2 with
# scan flops and repair) and the ten SRAMs (2.85 mm2) at 46% utilization.
# The margin leaves room for the pins and keeps the core on the site grid.
set site_width  0.46
set row_height  2.72
set core_x0     [expr {22 * $site_width}]
set core_y0     [expr {4 * $row_height}]
set core_width  [expr {7610 * $site_width}]
set core_height [expr {858 * $row_height}]
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $core_x0}]
set die_y1      [expr {$core_y1 + $core_y0}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Positions are from the core's south-west corner. The capture column and
# the working cluster stand 300 um east of the plan's places, so the west
# strip holds the measured 0.43 mm2 of sample logic at about a quarter of
# its area. With 60 um gaps the nets from the strip to the core overflowed
# between the capture banks. Most of them cross at the engine channel's
# height, and with gaps of 177, 183 and 177 um the middle gap held most of
# the global router's overflow (P23, P25). The outer banks now stand about
# 40 um from the core's edges and the outer gaps are 129 um, so that the
# middle gap is 329 um and spans the channel's height. At 287 um the middle
# gap's rows held 9 of the 11 overflow left in the first pass when clock
# nets could use met1 (P29c), and at 329 um none (P30). Working banks face
# their read ports across the 200 um engine channel, and kernel banks face
# theirs down towards the working cluster.
set macro_plan {
    u_cap_a0_0   764.00    40.00  R0
    u_cap_a0_1   764.00   586.00  R0
    u_cap_a1_0   764.00  1330.00  R0
    u_cap_a1_1   764.00  1877.00  R0
    u_work_0    1628.00   591.00  R0
    u_work_1    2437.00   591.00  R0
    u_work_2    1628.00  1242.00  MX
    u_work_3    2437.00  1242.00  MX
    u_kern_0    1628.00  1752.00  MX
    u_kern_1    2437.00  1752.00  MX
}
set macro_gap 60.0

# Each top edge lies 0.4 um above a multiple of the 6.9 um global routing
# grid (15 met2 tracks from the die origin). The global router blocks every
# vertical edge out of the grid row that holds the top of a macro's
# obstruction, and the SRAM's obstruction ends 0.62 um below its top edge.
# With the top 0.8 um above a line (P21 to P27) the obstruction reached
# 0.18 um into the row of the pins along that edge, which then had only the
# one track per pin that the router adds for pin access: 60 to 110 entries
# of each run's congestion report lay in that row above the lower working
# banks. At 0.4 um the obstruction ends 0.22 um below the line, and P27's
# placement routed without overflow (first pass, 384 before). Tops 2.5 um
# and more above a line overflowed too. The bottom edge then falls between
# rows, which are cut round the macro.
set gcell      6.9
set top_offset 0.4

proc find_macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram} continue
        if {[$inst getName] in [list $name.u_macro $name/u_macro]} {
            return $inst
        }
    }
    error "no SRAM instance found for $name"
}

set column_top [dict create]
foreach {name x y orientation} $macro_plan {
    set inst   [find_macro $name]
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $units}]

    set site_x [expr {$core_x0 + round($x / $site_width) * $site_width}]
    set lowest [expr {$core_y0 + $y}]
    if {[dict exists $column_top $site_x]} {
        set lowest [expr {max($lowest, [dict get $column_top $site_x] + $macro_gap)}]
    }
    set line   [expr {ceil(($lowest + $height - $top_offset) / $gcell - 1e-9)}]
    set site_y [expr {round(($line * $gcell + $top_offset - $height) * 1000) / 1000.0}]
    dict set column_top $site_x [expr {$site_y + $height}]

    place_macro -macro_name [$inst getName] -location [list $site_x $site_y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%-12s %-24s %9.2f %9.2f %s" $name [$inst getName] $site_x $site_y $orientation]
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
set core [$block getCoreArea]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "$name is turned ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    set site_step [expr {round($site_width * $units)}]
    set grid_step [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    if {([$box xMin] - [$core xMin]) % $site_step || [$box yMin] % $grid_step} {
        lappend faults "$name is off the placement grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        set dx [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
        set dy [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
        if {$dx < 0 && $dy < 0} {
            lappend faults "$name overlaps [$other getName]"
        } elseif {max($dx, $dy) < $macro_gap * $units} {
            lappend faults "$name is closer than $macro_gap um to [$other getName]"
        }
    }
}
if {[llength $macros] != 10} {
    lappend faults "[llength $macros] macros found, 10 expected"
}
if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows are cut 10 um round each macro (below), which keeps cells off its
# pins. The 84 um channels between side-by-side banks carry the address pins
# of both facing edges, so soft blockages keep global placement out of them
# and leave their tracks to those nets.
set halo 10.0
set channel_blockages {}
foreach {left right} {u_work_0 u_work_1  u_work_2 u_work_3  u_kern_0 u_kern_1} {
    set a [[find_macro $left] getBBox]
    set b [[find_macro $right] getBBox]
    lappend channel_blockages [list [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
}
foreach box $channel_blockages {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {int($x0) + int($halo * $units)}] $y0 [expr {int($x1) - int($halo * $units)}] $y1]
    $blockage setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set middle [expr {($core_y0 + $core_y1) / 2}]
set_io_pin_constraint -region left:[expr {$middle - 80}]-[expr {$middle + 80}] \
    -pin_names [get_ports {smp_clk iq_data[*] iq_ant iq_valid iq_slot}]
set_io_pin_constraint -region right:[expr {$middle - 80}]-[expr {$middle + 80}] \
    -pin_names [get_ports {fh_clk bin_data[*] bin_tag[*] bin_valid bin_ready}]
set_io_pin_constraint -region bottom:[expr {$core_x0 + 1370}]-[expr {$core_x0 + 2815}] \
    -pin_names [get_ports {pclk apb_*}]
set_io_pin_constraint -region bottom:[expr {$core_x0 + 10}]-[expr {$core_x0 + 60}] \
    -pin_names [get_ports {core_clk rst_n}]
set_io_pin_constraint -region bottom:[expr {$core_x0 + 200}]-[expr {$core_x0 + 1100}] \
    -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every flop becomes its scan twin (dfrtp to sdfrtp, edfxtp to sedfxtp and so
# on). SCE follows scan_en, and SCD takes the flop's own Q until the chains
# are stitched after placement, so shift mode holds each flop's state.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} continue
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "$master_name has no scan twin"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL"} continue
        [$scan findITerm [[$term getMTerm] getName]] connect $net
    }
    set own [[$scan findITerm Q] getNet]
    if {$own eq "NULL"} {
        set own [[$scan findITerm D] getNet]
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect $own
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan flops: $swapped"

# ----------------------------------------------------------------------------
# Taps and grid
# ----------------------------------------------------------------------------
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------
set floating {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins are unconnected, first [lindex $floating 0]"
}
check_power_grid -net vccd1
check_power_grid -net vssd1

write_db $stage_dir/eboli_prach.odb
write_sdc $stage_dir/eboli_prach.sdc
report_design_area
