# ----------------------------------------------------------------------------
# eco_lib.tcl  Extraction and violation figures shared by the ECO sessions
# ----------------------------------------------------------------------------
# The caller sets ::stage_dir and has the database and the mode's SDC loaded.

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Extraction reorders each net's wires and drops the router's patches, so it
# runs in sessions of its own on the database as written, one for each of
# the kit's RC corners, side by side. The slow corner reads the maximum RC
# and the fast one the minimum, as the sign-off timing does. P19's ECO read
# nominal RC at both and gave -1.373 ns where sign-off gave -3.258 ns.
proc extract {name} {
    write_db $::stage_dir/$name.odb
    set sessions {}
    foreach rc {max min nom} {
        lappend sessions "EXTRACT_RC=$rc EXTRACT_ODB=$::stage_dir/$name.odb\
            EXTRACT_SPEF=$::stage_dir/${name}_$rc.spef openroad -no_init -exit flow/extract.tcl\
            > $::stage_dir/extract_${name}_$rc.log 2>&1 &"
    }
    exec sh -c "[join $sessions { }] wait"
    foreach rc {max min nom} {
        if {![file exists $::stage_dir/${name}_$rc.spef]} {
            error "eco: extraction of $name at $rc RC wrote no SPEF"
        }
    }
    read_spef -corner ss $::stage_dir/${name}_max.spef
    read_spef -corner ff $::stage_dir/${name}_min.spef
}

proc violations {} {
    set setup [sta::worst_slack_cmd max]
    unset_case_analysis [get_ports scan_en]
    set hold  [sta::worst_slack_cmd min]
    set_case_analysis 0 [get_ports scan_en]
    utl::teeStringBegin
    check_antennas
    set antenna_report [utl::teeStringEnd]
    set antennas 0
    regexp {Found (\d+) net violations} $antenna_report -> antennas
    set slew [sta::max_slew_violation_count]
    set cap  [sta::max_capacitance_violation_count]
    puts [format "eco figures: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, antenna nets %d" \
        [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $cap $antennas]
    return [list $setup $hold $slew $cap $antennas]
}
