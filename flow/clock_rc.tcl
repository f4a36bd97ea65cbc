# ----------------------------------------------------------------------------
# clock_rc.tcl  Wire models of the slow and fast corners, and the clock nets
# ----------------------------------------------------------------------------
# Sourced after the platform's setRC.tcl from the tree stage on.
#
# Layer RC per corner. The platform's values are one set for both corners,
# and they match the kit's minimum-RC extraction rules, while sign-off times
# the slow corner on the maximum-RC extraction. On P36's routed database the
# extraction at maximum RC gave net16799 (4.3 mm of met1 and met2) 7,305 ohm
# where global routing's estimate took 0.893 ohm/um, and its path ran
# 2.7 ns slower than the estimate. So the slow corner here takes the
# maximum rules' wire resistance (met1 and met2 1.665 ohm/um, met3 and met4
# 0.232 ohm/um, li1 91.0 ohm/um) and the fast corner the minimum rules'
# (0.937, 0.127 and 51.1 ohm/um). Capacitance per um is a least-squares fit
# of the extracted net totals on the routed length per layer, over the
# 16,774 nets of P36's routed database longer than 100 um (a pin term in
# the fit): at maximum RC met1 0.1954, met2 0.1646, met3 0.2296 and met4
# 0.1753 fF/um, at minimum 0.1696, 0.1338, 0.1924 and 0.1547 fF/um.
#
# Clock nets are routed on met3 (horizontal) and met4 (vertical), so their
# model for placement estimates is the mean of those two layers at each
# corner. Placement estimates give a net the signal model unless its type is
# CLOCK; the tree stage's nets had the signal type and global routing gives
# them the clock type (the GRT-0019 count), so P23's trees were balanced on
# one model and measured on another: the same latest sample sink read
# 3.364 ns on the first and 3.660 ns on the second. Every stage from the
# tree on therefore marks the tree's nets CLOCK before it estimates.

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

# The flow's sessions hold both corners; a measuring session holds one,
# named by CORNER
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
