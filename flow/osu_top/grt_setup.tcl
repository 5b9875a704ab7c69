# SLICE ROW CROSSINGS
# A port net crosses a slice row unrepeated, 150 to 210 um, with 80 to 89%
# of its capacitance coupled to the other crossings. Sign-off found 190
# slew misses on them in the port pair trial (runs/top_st_port_pair.rst).
# Two thirds of those ran on M3 in the 2.16 um fringe that each slice's
# obstruction leaves along its west and east edges, where rows.tcl had not
# closed M2 and M3. The fringes close here, ahead of global routing, and the
# longer crossings get double spacing after its repair (grt_crossings.tcl).
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
source $::env(TOP_FLOW)/spine.tcl

set fringe [expr {round(2.2 * $dbu)}]
set closed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "osu_slice"} continue
    set box [$inst getBBox]
    foreach {x_low x_high} [list [$box xMin] [expr {[$box xMin] + $fringe}] \
                                [expr {[$box xMax] - $fringe}] [$box xMax]] {
        foreach layer {M2 M3} {
            odb::dbObstruction_create $block [$tech findLayer $layer] $x_low [$box yMin] $x_high [$box yMax]
        }
        incr closed
    }
}
puts "grt: M2 and M3 closed over $closed slice fringes"

# M7 STRIPE ENDS AT THE SLICE ROWS
# The top grid's M7 stripes in the spine and the edge strips stop 30 to 72 nm
# short of the slice rows, while M7 over a slice is free. A crossing on a
# track beside a stripe would have to leave M7 within that gap, since the
# stripe's width keeps 72 nm of spacing all along it. Detailed routing left
# 38 such misses after 35 passes (runs/top_m7_crossings.rst). Each stripe
# end is carried TOP_STRIPE_END_UM over the slice, at most the slice's
# height, as an obstruction of the stripe's own width, so that no crossing
# takes those tracks. Carried 0.3 um, 105 misses stayed at the south row's
# edge, where crossings in line with the stripes dropped to M6 inside the
# slice. Closed over the whole row, 4 were left after six passes, none there.
set reach [expr {round($::env(TOP_STRIPE_END_UM) * $dbu)}]
set near [expr {round(0.2 * $dbu)}]
set m7 [$tech findLayer M7]
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "osu_slice"} { lappend slice_boxes [$inst getBBox] }
}
set carried 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
            foreach box $slice_boxes {
                if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} continue
                if {[$wire yMin] >= [$box yMax] && [$wire yMin] - [$box yMax] <= $near} {
                    odb::dbObstruction_create $block $m7 [$wire xMin] [expr {max([$box yMin], [$box yMax] - $reach)}] \
                        [$wire xMax] [$wire yMin]
                    incr carried
                }
                if {[$wire yMax] <= [$box yMin] && [$box yMin] - [$wire yMax] <= $near} {
                    odb::dbObstruction_create $block $m7 [$wire xMin] [$wire yMax] [$wire xMax] \
                        [expr {min([$box yMax], [$box yMin] + $reach)}]
                    incr carried
                }
            }
        }
    }
}
puts "grt: $carried M7 stripe ends carried over the slice rows"

# M7 OVER THE SLICES
# The global router gives a block-class instance no M7 track, so every
# crossing went through the channels (runs/top_m7_crossings.rst). Read as a
# core cell, the slice blocks M1 to M6 by its abstract's obstructions and
# leaves M7 over it free, as the floorplan intends. Pin access runs here
# first, with the slice still a block; the flow's own pin access after this
# hook then finds no block pins to reach. The repair at global route and its
# legalisation run with the slice as a core cell, whose placement is fixed.
# grt_done.tcl makes it a block again before the crossing route, which reads
# it as a core cell once more (grt_crossings.tcl).
pin_access
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        $master setType CORE
        puts "grt: [$master getName] read as a core cell from the first global route"
    }
}
