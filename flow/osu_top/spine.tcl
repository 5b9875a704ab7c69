# SLICE ROWS AND SPINE
# spine_low and spine_high are the slice rows' edges that face the spine,
# slice_bottom and slice_top their outer edges.
set die [[ord::get_db_block] getDieArea]
set spine_low [$die yMin]
set spine_high [$die yMax]
set slice_bottom [$die yMax]
set slice_top [$die yMin]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "osu_slice"} continue
    set box [$inst getBBox]
    set slice_bottom [expr {min($slice_bottom, [$box yMin])}]
    set slice_top [expr {max($slice_top, [$box yMax])}]
    if {[$inst getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
