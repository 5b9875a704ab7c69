# SLICE KEEP-OUT REMOVAL
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set die [$block getDieArea]
set edge [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
foreach {x_low y_low x_high y_high} [list \
        [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge}] \
        [$die xMin] [expr {[$die yMax] - $edge}] [$die xMax] [$die yMax] \
        [$die xMin] [$die yMin] [expr {[$die xMin] + $edge}] [$die yMax] \
        [expr {[$die xMax] - $edge}] [$die yMin] [$die xMax] [$die yMax]] {
    lappend edge_boxes [list $x_low $y_low $x_high $y_high]
}
set removed 0
set edges_removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$layer in {M5 M6} && $corners in $boxes} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    } elseif {$layer in {M5 M6 M7} && $corners in $edge_boxes} {
        odb::dbObstruction_destroy $obstruction
        incr edges_removed
    }
}
puts "pdn: $removed slice keep-outs and $edges_removed edge keep-outs removed"
