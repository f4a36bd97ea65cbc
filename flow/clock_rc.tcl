# ----------------------------------------------------------------------------
# clock_rc.tcl  Wire models of the slow and fast corners, and the clock nets
# ----------------------------------------------------------------------------
# Layer RC per corner. The platform's single set matches the kit's
# minimum-RC extraction rules, while sign-off times the slow corner on the
# maximum-RC extraction (P36: 1.665 ohm/um on met1 and met2 against the
# estimate's 0.893). Resistance comes from the rules, capacitance from a
# fit of P36's extracted nets on their routed length per layer.
#
# Clock nets run on met3 and met4, so their placement model is the mean of
# those two layers. Nets of the tree are marked CLOCK in every stage from
# the tree on, since placement estimates give other nets the signal model.

set corner_rc {
    max {li1 {9.098e-02 1.499e-04} met1 {1.665e-03 1.954e-04} met2 {1.665e-03 1.646e-04}
         met3 {2.322e-04 2.296e-04} met4 {2.322e-04 1.753e-04}}
    min {li1 {5.114e-02 1.499e-04} met1 {9.367e-04 1.696e-04} met2 {9.367e-04 1.338e-04}
         met3 {1.270e-04 1.924e-04} met4 {1.270e-04 1.547e-04}}
}

proc apply_corner_rc {rules args} {
    dict for {layer rc} [dict get $::corner_rc $rules] {
        lassign $rc res cap
        set_layer_rc -layer $layer -resistance $res -capacitance $cap {*}$args
    }
    set res [expr {([lindex [dict get $::corner_rc $rules met3] 0] + [lindex [dict get $::corner_rc $rules met4] 0]) / 2}]
    set cap [expr {([lindex [dict get $::corner_rc $rules met3] 1] + [lindex [dict get $::corner_rc $rules met4] 1]) / 2}]
    set_wire_rc -clock -resistance $res -capacitance $cap {*}$args
}

# Measuring sessions hold one corner, named by CORNER
if {[lsearch -exact [sta::scenes] ss] >= 0} {
    apply_corner_rc max -corner ss
    apply_corner_rc min -corner ff
} else {
    apply_corner_rc [dict get {ss max ff min} $::env(CORNER)]
}

proc mark_clock_nets {} {
    set marked 0
    foreach net [clock_tree_nets] {
        if {[$net getSigType] ne "CLOCK"} {
            $net setSigType CLOCK
            incr marked
        }
    }
    return $marked
}
