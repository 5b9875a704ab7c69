set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE AND STRIP ROWS
# Rows are kept between the two slice rows, a pin keep-out away from the
# slices' pin edges, and in the north and south edge strips, where the port
# buffers stand beside their pins. Channels get no row and no tap.
source $::env(TOP_FLOW)/spine.tcl
set keepout [expr {round($::env(TOP_PIN_KEEPOUT_UM) * $dbu)}]
set die_low [[$block getDieArea] yMin]
set die_high [[$block getDieArea] yMax]
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_spine [expr {[$box yMin] >= $spine_low + $keepout && [$box yMax] <= $spine_high - $keepout}]
    set in_south [expr {[$box yMin] >= $die_low + $keepout && [$box yMax] <= $slice_bottom - $keepout}]
    set in_north [expr {[$box yMin] >= $slice_top + $keepout && [$box yMax] <= $die_high - $keepout}]
    if {!$in_spine && !$in_south && !$in_north} {
        odb::dbRow_destroy $row
        incr dropped
    }
}
puts "rows: [llength [$block getRows]] spine and strip rows kept, $dropped others removed"

# PLACEMENT BLOCKAGES
# Everything south and north of the spine is closed to global placement, so
# the top's cells stay in the spine. place_repair.tcl opens the edge strips
# to the port buffers.
set die [$block getDieArea]
create_blockage -region [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double($spine_low) / $dbu}]]
create_blockage -region [list 0 [expr {double($spine_high) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# ROUTING BANDS
# The channels have no cells, so a port net runs through them unrepeated
# between the edge strip and the spine. The global router keeps every layer
# over a slice closed, M7 too, so that crossing is always through a channel.
# On M3 it ran 130 um and missed the slew limit, so M2 and M3 are closed
# over the channels and the crossing takes M4 to M7.
set bands {}
foreach {band_low band_high} [list 0 $spine_low $spine_high [$die yMax]] {
    set slice_low $band_high
    set slice_high $band_low
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "osu_slice"} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
            set slice_low [expr {min($slice_low, [$box yMin])}]
            set slice_high [expr {max($slice_high, [$box yMax])}]
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set x 0
    foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $x} { lappend bands [list $x $slice_low [lindex $span 0] $slice_high] }
        set x [lindex $span 1]
    }
    if {$x < [$die xMax]} { lappend bands [list $x $slice_low [$die xMax] $slice_high] }
}
set closed 0
foreach box $bands {
    lassign $box x_low y_low x_high y_high
    if {$x_high <= $x_low || $y_high <= $y_low} continue
    foreach layer {M2 M3} {
        odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x_low $y_low $x_high $y_high
    }
    incr closed
}
puts "rows: M2 and M3 closed over $closed routing bands"

# TAPS
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)
