set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
source $::env(TOP_FLOW)/spine.tcl

# CROSSING RULE
# Double spacing on every layer a long crossing can take. It is assigned
# after the repair at global route, because repair_timing cannot undo a move
# on a net with a non-default rule (ODB-0445 in the edge register trial),
# and the design is routed again globally with it.
# A net is a crossing when its pins span at least TOP_CROSSING_RULE_UM of a
# slice row's height. Ruled by estimated length instead (180 um), the rule
# missed the crossings that the repair had cut to a straight run between a
# spine buffer and a strip buffer, and held 532 of 1,666 (edge register
# trial).
set spacings {}
foreach name {M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend spacings $name:[expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name crossing -spacing $spacings
set reach [expr {$::env(TOP_CROSSING_RULE_UM) * $dbu}]
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $ys] < 2} continue
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set north [expr {min($high, $slice_top) - max($low, $spine_high)}]
    set south [expr {min($high, $spine_low) - max($low, $slice_bottom)}]
    if {max($north, $south) >= $reach} {
        assign_ndr -ndr crossing -net [$net getName]
        incr ruled
    }
}
puts "grt: double spacing on $ruled nets across at least $::env(TOP_CROSSING_RULE_UM) um of a slice row"

global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_crossings.rpt
write_guides $::env(RESULTS_DIR)/route.guide
