# ----------------------------------------------------------------------------
# eco_route.tcl  One attempt of the ECO's detailed reroute
# ----------------------------------------------------------------------------
# The router keeps its design from one call to the next, so a retry after
# DRT-1231 needs a fresh session. Exit code 2 asks the caller for one.

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(ECO_IN)
set_routing_layers -signal met1-met4 -clock met3-met4

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $stage_dir/drc.rpt -verbose 1} message]
set route_log [utl::teeStringEnd]
if {!$failed} {
    write_db $::env(ECO_OUT)
    exit 0
}

set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
if {[llength $pins] == 0} {
    puts "eco_route: detailed_route failed: $message"
    exit 1
}
set block [ord::get_db_block]
foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        puts "eco_route: no pin $pin in the block, after DRT-1231"
        exit 1
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: DRT-1231 on $pin, net [$net getName] unrouted"
}
write_db $::env(ECO_IN)
exit 2
