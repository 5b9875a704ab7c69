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

# M7 OVER THE SLICES
# The global router gives a block-class instance no M7 tracks, although the
# slice's abstract obstructs only M1 to M6 and the floorplan leaves M7 over
# the slices to the top's signals. Every crossing therefore went through the
# 11.9 um channels on M4 and M5, and detailed routing added detours to reach
# them. Read as a core cell, the slice blocks M1 to M6 by its obstructions as
# before, and M7 over it is free: on the same placed top, M7's resources went
# from 2.15 to 5.13 million, M7's guides from 46 to 202 mm (198 mm of them
# over the slices), M5's from 228 to 77 mm, and the total wirelength from
# 997 to 887 mm, with no guide on M2 to M6 over a slice. The master is a
# block again as soon as this global route ends.
set slice_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && $master ni $slice_masters} {
        lappend slice_masters $master
    }
}
foreach master $slice_masters {
    $master setType CORE
}
set grt_status [catch {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_crossings.rpt
} grt_error]
foreach master $slice_masters {
    $master setType BLOCK
}
if {$grt_status} {
    error $grt_error
}
puts "grt: [llength $slice_masters] block masters read as core cells for this global route"
write_guides $::env(RESULTS_DIR)/route.guide
