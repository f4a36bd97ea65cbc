# ----------------------------------------------------------------------------
# clock_rc.tcl  Wire model of the clock nets before they are routed
# ----------------------------------------------------------------------------
# Placement estimates give a net the signal model (met1) unless its type is
# CLOCK, and the platform's clock model is met3 alone. The tree stage's nets
# had the signal type, and global routing gives them the clock type (the
# GRT-0019 count), so P23's trees were balanced on one model and measured
# at global routing on another: the same latest sample sink read 3.364 ns
# on the first and 3.660 ns on the second, on one placement (a probe of
# P23's tree database that changed only the type). The trees are routed on
# met3 (horizontal) and met4 (vertical) alone, so the clock model here is
# the mean of those two layers' RC in the platform's setRC.tcl, and every
# stage from the tree on marks the tree's nets CLOCK before it estimates.

set_wire_rc -clock -resistance 1.567e-04 -capacitance 1.81545e-04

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
