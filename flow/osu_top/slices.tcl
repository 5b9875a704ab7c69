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
foreach name $slices {
    set index [lsearch -exact $slices $name]
    set column [expr {$index % 4}]
    set x [expr {$west + $column * ($slice_width + $channel)}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $edge] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $north] -orientation MX
    }
}

