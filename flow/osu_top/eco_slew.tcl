# SLEW ECO ON THE ROUTED TOP
# Sourced after detailed routing (POST_DETAIL_ROUTE_TCL), ahead of the fill
# cells. The port nets that cross a slice row run through the channels,
# where detailed routing gives them detours that the global routes do not
# show. In the strip tap trial (runs/top_strip_taps.rst) sign-off found 178
# pins over the slew limit at SS, where its estimate at global route had none:
# a crossing of 150 um ran about 230 um on M4 and M5, with 4.6 kOhm and
# 49 fF, behind a BUFx3.
#
# This stage times the routed top on its own OpenRCX extraction (the kit's
# rules, as sign-off uses them), repairs slew and capacitance against the
# limits less TOP_ECO_SLEW_MARGIN percent, places the new and resized cells
# with every other cell locked, and routes their nets again, globally and in
# detail. Extraction runs in a session of its own (eco_slew_extract.tcl),
# since it drops the routes' patches from the database it runs on.
#
# The stage is not part of the flow. On the strip tap trial's routed top the
# detailed router stopped twice on a pin without an access point (DRT-1231),
# the second time 52 minutes into its first pass, and was still at 8,490
# violations when the trial was stopped (runs/top_slew_eco.rst). To run it,
# set POST_DETAIL_ROUTE_TCL to this file, with TOP_ECO_SLEW_MARGIN (5 in the
# trial), TOP_ECO_NEIGHBOUR_UM (1.0), TOP_ECO_ROUTE_TRIES and TOP_ECO_CELL_PAD
# (the detailed placement padding, 0, which the route step drops).
set eco_dir [file dirname [file normalize [info script]]]
set eco_block [ord::get_db_block]
set eco_odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set eco_log $::env(LOG_DIR)/5_2_route_eco_extract.log

write_db $eco_odb
set eco_status [catch {
    exec env ECO_ODB=$eco_odb ECO_SPEF=$eco_spef \
        $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $eco_dir/eco_slew_extract.tcl > $eco_log 2>@1
} eco_error]
if {$eco_status || ![file exists $eco_spef]} {
    utl::error FLW 947 "Slew ECO: extraction failed ($eco_error); see [file tail $eco_log]"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_spef
}
set_propagated_clock [all_clocks]

proc eco_slew_counts {} {
    return [format "%d slew, %d capacitance" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
utl::info FLW 948 "Slew ECO: extracted, [eco_slew_counts] violations at the limits"

# STATE BEFORE THE REPAIR
set eco_masters [dict create]
set eco_status_of [dict create]
foreach inst [$eco_block getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
    dict set eco_status_of [$inst getName] [$inst getPlacementStatus]
}
set eco_pins [dict create]
foreach net [$eco_block getNets] {
    dict set eco_pins [$net getName] [llength [$net getITerms]]
}

# REPAIR
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -verbose -slew_margin $::env(TOP_ECO_SLEW_MARGIN) \
    -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
utl::info FLW 949 "Slew ECO: after repair, [eco_slew_counts] violations at the limits (new nets estimated)"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_2_route_eco_repair.rpt

# PLACEMENT OF THE NEW AND RESIZED CELLS
# Every other cell is locked, so that only these move, and goes back to its
# status afterwards.
set eco_changed {}
set eco_added 0
set eco_resized 0
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_masters $name]} {
        lappend eco_changed $inst
        incr eco_added
    } elseif {[dict get $eco_masters $name] ne [[$inst getMaster] getName]} {
        lappend eco_changed $inst
        incr eco_resized
    } elseif {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
    }
}
if {[llength $eco_changed] == 0} {
    global_route -end_incremental
    utl::info FLW 964 "Slew ECO: no cell added or resized, the routes stand"
    return
}
set eco_before [dict create]
foreach inst $eco_changed {
    dict set eco_before [$inst getName] [$inst getLocation]
}
# The route step drops CELL_PAD_IN_SITES_DETAIL_PLACEMENT, so the padding
# comes under a name of the project's own.
set_placement_padding -global -left $::env(TOP_ECO_CELL_PAD) -right $::env(TOP_ECO_CELL_PAD)
detailed_placement
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_status_of $name] && [$inst getPlacementStatus] ne [dict get $eco_status_of $name]} {
        $inst setPlacementStatus [dict get $eco_status_of $name]
    }
}
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_moved 0.0
foreach inst $eco_changed {
    lassign [dict get $eco_before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set eco_moved [expr {max($eco_moved, double(abs($x1 - $x0) + abs($y1 - $y0)) / $eco_dbu)}]
}
global_connect
utl::info FLW 983 [format "Slew ECO: %d cells added, %d resized, placed with at most %.1f um of displacement" \
    $eco_added $eco_resized $eco_moved]

# ROUTING OF THEIR NETS
# A net is routed again when a cell on it changed or when its pins changed,
# and so is every signal net of a cell within TOP_ECO_NEIGHBOUR_UM of a
# changed cell: the detailed router gives no access point to a pin whose net
# it took as routed, and stops (DRT-1231) where a new cell stands beside it.
set ::eco_nets [dict create]
proc eco_take_net {net} {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::eco_nets [$net getName] $net
    }
}
set eco_bin [expr {20 * $eco_dbu}]
set eco_reach [expr {round($::env(TOP_ECO_NEIGHBOUR_UM) * $eco_dbu)}]
set eco_boxes [dict create]
foreach inst $eco_changed {
    foreach iterm [$inst getITerms] {
        eco_take_net [$iterm getNet]
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $eco_reach}]
    set y0 [expr {[$box yMin] - $eco_reach}]
    set x1 [expr {[$box xMax] + $eco_reach}]
    set y1 [expr {[$box yMax] + $eco_reach}]
    for {set bx [expr {$x0 / $eco_bin}]} {$bx <= $x1 / $eco_bin} {incr bx} {
        for {set by [expr {$y0 / $eco_bin}]} {$by <= $y1 / $eco_bin} {incr by} {
            dict lappend eco_boxes $bx,$by [list $x0 $y0 $x1 $y1]
        }
    }
}
set eco_neighbours 0
foreach inst [$eco_block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $eco_bin}],[expr {[$box yMin] / $eco_bin}]
    if {![dict exists $eco_boxes $key]} continue
    foreach near [dict get $eco_boxes $key] {
        lassign $near x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            foreach iterm [$inst getITerms] {
                eco_take_net [$iterm getNet]
            }
            incr eco_neighbours
            break
        }
    }
}
foreach net [$eco_block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL"} continue
    if {![dict exists $eco_pins $name] || [dict get $eco_pins $name] != [llength [$net getITerms]]} {
        dict set ::eco_nets $name $net
    }
}
set eco_rerouted 0
dict for {name net} $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr eco_rerouted
}
utl::info FLW 965 "Slew ECO: $eco_rerouted nets routed again, with those of $eco_neighbours cells beside the changed ones"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/5_2_route_eco_placed.odb

source $eco_dir/eco_slew_route.tcl
