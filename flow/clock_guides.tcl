# ----------------------------------------------------------------------------
# clock_guides.tcl  Clock trunk guides lifted off met1 and met2
# ----------------------------------------------------------------------------
# OpenROAD's incremental global router gives a rerouted clock trunk net
# met1 and met2 despite set_routing_layers -clock met3-met4. Such a net's
# guides are rewritten: each met1 or met2 wire guide longer than two global
# routing cells moves to met3 or met4 (the same direction) and keeps one
# cell at each end on its old layer, and every pin cell and shorter piece
# gets met1 and via guides up to met4, so that the pins stay reached. The
# detailed router then draws the net in the new guides.

# Wire guides of a net on met1 and met2, in database units
proc trunk_low_guides {net} {
    set length 0
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer in {met1 met2} && $layer eq [[$guide getViaLayer] getName]} {
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
    }
    return $length
}
proc lift_trunk_guides {net} {
    set tech [ord::get_db_tech]
    set guides [$net getGuides]
    set gcell {}
    foreach guide $guides {
        set box [$guide getBox]
        lappend gcell [expr {min([$box dx], [$box dy])}]
    }
    set gcell [tcl::mathfunc::min {*}$gcell]
    set stack {{met1 met2} {met2 met3} {met3 met4}}
    set adds {}
    foreach guide $guides {
        set layer [[$guide getLayer] getName]
        if {$layer ni {li1 met1 met2}} continue
        set box [$guide getBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$layer ne "li1" && $layer eq [[$guide getViaLayer] getName]
                && max([$box dx], [$box dy]) > 2 * $gcell} {
            set up [dict get {met1 met3 met2 met4} $layer]
            lappend adds [list $up $up $x0 $y0 $x1 $y1]
            # Each end keeps one cell on the old layer with vias up to met4
            if {[$box dx] > [$box dy]} {
                set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
            } else {
                set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
            }
            foreach end $ends {
                lappend adds [list $layer $layer {*}$end]
                foreach pair $stack {
                    lappend adds [list {*}$pair {*}$end]
                }
            }
            odb::dbGuide_destroy $guide
        } else {
            # A pin's cell, or a short piece: met1 and vias up to met4, so
            # that a pin under a lifted guide stays reached
            lappend adds [list met1 met1 $x0 $y0 $x1 $y1]
            foreach pair $stack {
                lappend adds [list {*}$pair $x0 $y0 $x1 $y1]
            }
        }
    }
    foreach add [lsort -unique $adds] {
        lassign $add layer via x0 y0 x1 y1
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
            [odb::Rect lifted $x0 $y0 $x1 $y1] 0
    }
}
