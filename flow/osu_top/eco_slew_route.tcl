# DETAILED ROUTING FOR THE SLEW ECO
# Sourced by eco_slew.tcl once the new and resized cells are placed and
# their nets routed globally. The router runs with the route step's
# arguments (all_args of the flow's detail_route.tcl).
set eco_block [ord::get_db_block]
# A pin that the router still finds without an access point has its net's
# wire removed, and the router runs again, up to TOP_ECO_ROUTE_TRIES times.
for {set eco_try 1} {1} {incr eco_try} {
    utl::teeStringBegin
    set eco_failed [catch {detailed_route {*}$::all_args} eco_error]
    set eco_output [utl::teeStringEnd]
    if {!$eco_failed} break
    set eco_pin ""
    regexp {Pin (\S+) does not have access point} $eco_output -> eco_pin
    if {$eco_try >= $::env(TOP_ECO_ROUTE_TRIES) || $eco_pin eq ""} {
        utl::error FLW 966 "Slew ECO: detailed routing failed on try $eco_try: $eco_error"
    }
    set eco_iterm [$eco_block findITerm $eco_pin]
    if {$eco_iterm eq "NULL" || [$eco_iterm getNet] eq "NULL"} {
        utl::error FLW 967 "Slew ECO: no access point for pin $eco_pin, which is on no net"
    }
    set eco_wire [[$eco_iterm getNet] getWire]
    if {$eco_wire eq "NULL"} {
        utl::error FLW 967 "Slew ECO: no access point for pin $eco_pin, whose net has no wire to remove"
    }
    odb::dbWire_destroy $eco_wire
    utl::warn FLW 968 "Slew ECO: no access point for $eco_pin on try $eco_try; its net is routed again"
}
utl::info FLW 969 "Slew ECO: routed on try $eco_try"
