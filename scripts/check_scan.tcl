# ----------------------------------------------------------------------------
# check_scan.tcl  Stitched scan chains against the scan targets
# ----------------------------------------------------------------------------

read_db $::env(SCAN_ODB)

set block       [ord::get_db_block]
set chain_limit 1200
set failures    0

proc verdict {name faults {detail ""}} {
    if {[llength $faults]} {
        puts "check scan $name: FAIL ([llength $faults]) [lindex $faults 0]"
        foreach fault [lrange $faults 1 9] {
            puts "    $fault"
        }
        incr ::failures
    } else {
        puts "check scan $name: pass $detail"
    }
}

# ----------------------------------------------------------------------------
# Tracing through buffers
# ----------------------------------------------------------------------------
proc single_input {inst} {
    set inputs {}
    set outputs {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$term isInputSignal]} { lappend inputs $term }
        if {[$term isOutputSignal]} { lappend outputs $term }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return [concat $inputs $outputs]
    }
    return ""
}

proc inverting {inst} {
    return [string match *inv* [[$inst getMaster] getName]]
}

# Clock port of a net, through buffers, inverters and clock gates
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
            set input [lindex [single_input $inst] 0]
        }
        if {$input ne "" && [$input getNet] ne "NULL"} {
            set port [clock_port [$input getNet]]
        }
    }
    set ::port_of($net) $port
    return $port
}

# Input port and inversion count of a net, through buffers and inverters
proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] 0] }
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set input [lindex [single_input $inst] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} { return {"" 0} }
        lassign [input_port [$input getNet]] port inversions
        return [list $port [expr {$inversions + [inverting $inst]}]]
    }
    return {"" 0}
}

# Flop that drives a net through buffers and inverters
proc data_driver {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[info exists ::domain($inst)]} { return $inst }
        set input [lindex [single_input $inst] 0]
        if {$input ne "" && [$input getNet] ne "NULL"} {
            return [data_driver [$input getNet]]
        }
    }
    return ""
}

# Scan inputs and scan outputs that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[[$term getMTerm] getName] eq "SCD"} {
            lappend found $term
            continue
        }
        set pair [single_input [$term getInst]]
        if {$pair ne "" && [[lindex $pair 1] getNet] ne "NULL"} {
            lappend found {*}[scan_loads [[lindex $pair 1] getNet]]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
        set clock_net [[$inst findITerm CLK] getNet]
        set domain($inst) [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
    } elseif {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    }
}

set faults {}
if {[llength $plain_flops]} {
    lappend faults "[llength $plain_flops] flops have no scan input, first [lindex $plain_flops 0]"
}
verdict flops $faults "([llength $scan_flops] scan flops)"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        set chain_count [expr {max($chain_count, $chain + 1)}]
    }
}

set broken {}
set shared {}
set long   {}
set mixed  {}
set ends   {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
            lappend broken "chain $chain: [llength $loads] scan loads after $after"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends at [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[info exists chain_of($inst)]} {
            lappend shared "[$inst getName] on chains $chain_of($inst) and $chain"
            break
        }
        set chain_of($inst) $chain
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $chain: [$inst getName] has no Q net"
            break
        }
    }
    lappend lengths [llength $flops]

    if {[llength $flops] > $chain_limit} {
        lappend long "chain $chain holds [llength $flops] flops"
    }
    set clocks [lsort -unique [lmap inst $flops {set domain($inst)}]]
    if {[llength $clocks] != 1 || $clocks eq ""} {
        lappend mixed "chain $chain has clocks {$clocks}"
    }
    set chain_clock($chain) [lindex $clocks 0]

    if {[llength $flops]} {
        set last [lindex $flops end]
        set data_net [[$last findITerm D] getNet]
        set driver [expr {$data_net eq "NULL" ? "" : [data_driver $data_net]}]
        if {[string match *stage1* [$last getName]]} {
            lappend ends "chain $chain ends on [$last getName]"
        } elseif {$driver ne "" && $domain($driver) ne $domain($last)} {
            lappend ends "chain $chain ends on [$last getName], which samples $domain($driver)"
        }
    }
}

set orphans {}
foreach inst $scan_flops {
    if {![info exists chain_of($inst)]} { lappend orphans [$inst getName] }
}
if {[llength $orphans]} {
    set shared [linsert $shared 0 "[llength $orphans] scan flops on no chain, first [lindex $orphans 0]"]
}

verdict links   $broken "($chain_count chains from scan_in to scan_out)"
verdict coverage $shared "([llength $scan_flops] flops, each on one chain)"
verdict length  $long   "(at most [tcl::mathfunc::max {*}$lengths] of $chain_limit)"
verdict domains $mixed  "([join [lmap chain [lsort -integer [array names chain_clock]] {format %d:%s $chain $chain_clock($chain)}] { }])"
verdict ends    $ends   "(no chain ends on a synchronizer first stage)"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set faults {}
foreach inst $scan_flops {
    set enable_net [[$inst findITerm SCE] getNet]
    lassign [expr {$enable_net eq "NULL" ? {"" 0} : [input_port $enable_net]}] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
        lappend faults "[$inst getName] SCE from '$port' with $inversions inversions"
    }
}
verdict enable $faults "(every SCE on scan_en)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "check scan: FAIL, $failures checks failed"
    exit 1
}
puts "check scan chains: pass, lengths $lengths"
