set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "osu_slice"} { lappend slices [$inst getName] }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
    error "slices: found [llength $slices] osu_slice instances, the floorplan has places for 8"
}
set master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# SLICE PLACES
# Slices 0 to 3 form the south row, 4 to 7 the north row, both from west to
# east. The north row is mirrored about x, so that every slice's pin edge
# faces the spine.
set channel [expr {floor($::env(TOP_CHANNEL_UM) / $site_width) * $site_width}]
set row_width [expr {4 * $slice_width + 3 * $channel}]
set west [expr {($die_width - $row_width) / 2}]
set edge [expr {round($::env(TOP_EDGE_UM) / $row_height) * $row_height}]
set north [expr {$die_height - $edge - $slice_height}]

# SPINE EDGE TRACK PHASE
# A crossing that leaves M7 beside a top grid stripe must take its via to M6
# in the 72 nm gap between the slice's pin edge and the stripe's end. At the
# north row's edge the first legal M6 track lies in that gap. At the south
# row's edge, on the same row grid, it lay beyond the stripe ends, and 105
# routing violations stayed there (runs/top_m7_crossings.rst). The south row
# therefore stands lower by what gives its pin edge the north edge's distance
# to the nearest M6 track outside it.
set tracks [[$block findTrackGrid [[$block getTech] findLayer M6]] getGridY]
set north_edge [expr {round($north * $dbu)}]
set south_edge [expr {round(($edge + $slice_height) * $dbu)}]
set below 0
set above 0
foreach y $tracks {
    if {$y <= $north_edge} { set below $y }
    if {$y >= $south_edge && !$above} { set above $y }
}
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set lower [expr {(($north_edge - $below) - ($above - $south_edge)) % $pitch}]
set south [expr {$edge - double($lower) / $dbu}]
utl::info FLW 992 "slices: nearest M6 track [expr {$north_edge - $below}] nm outside the north row's edge,\
    south row lowered $lower nm to match"
foreach name $slices {
    set index [lsearch -exact $slices $name]
    set column [expr {$index % 4}]
    set x [expr {$west + $column * ($slice_width + $channel)}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $south] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $north] -orientation MX
    }
}

