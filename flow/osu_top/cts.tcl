# ORFS sources this file inside a procedure, so the procedures below share
# these through the global scope.
global block dbu buffer_master column_xs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(TOP_CLOCK_TRUNK_CELL)]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [um $x] [um $y]]
}

# Places a tree buffer on the row under (x, y), driven by net from and
# driving a new net called name. The buffer is name_buf, since a cell and a
# net of one name break the netlist's readers and the SPEF's pin names.
proc tree_buffer {name x y from} {
    set row [row_at $y]
    set row_box [$row getBBox]
    set site [um [[$row getSite] getWidth]]
    set width [um [$::buffer_master getWidth]]
    set left [expr {round(($x - $width / 2) / $site) * $site}]
    set inst [odb::dbInst_create $::block $::buffer_master ${name}_buf]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($left * $::dbu)}] [$row_box yMin]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    return $net
}

proc row_at {y} {
    set best ""
    set distance 1e12
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {abs($middle - $y) < $distance} {
            set distance [expr {abs($middle - $y)}]
            set best $row
        }
    }
    return $best
}

# CLOCK PIN AND SLICE PINS
set clock_net [$block findNet clk]
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]

set slice_pins {}
set gate_pins {}
set free_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend slice_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend free_pins $iterm
    }
}
if {[llength $slice_pins] != 8} {
    error "cts: clk reaches [llength $slice_pins] slices, the H-tree has eight leaves"
}

set columns {}
set pin_rows {}
foreach iterm $slice_pins {
    lassign [pin_location $iterm] x y
    dict lappend columns [format %.3f $x] $iterm
    lappend pin_rows $y
}
if {[dict size $columns] != 4} {
    error "cts: slice clock pins stand in [dict size $columns] columns, the H-tree has four"
}
set column_xs [lsort -real [dict keys $columns]]
set centre_y [expr {([tcl::mathfunc::min {*}$pin_rows] + [tcl::mathfunc::max {*}$pin_rows]) / 2}]
set middle_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]

set lowest_row 1e12
foreach row [$block getRows] {
    set lowest_row [expr {min($lowest_row, [um [[$row getBBox] yMin]])}]
}

foreach iterm [concat $slice_pins $gate_pins $free_pins] {
    $iterm disconnect
}

# TRUNK
# The first buffer stands on the lowest row straight above the pin, in the
# south edge strip. From there the trunk rises through the west strip,
# which has no rows, to the centre line and runs east to the middle, with a
# buffer at least every TOP_CLOCK_STEP_UM on the row nearest its place.
set step $::env(TOP_CLOCK_STEP_UM)
set entry_y [expr {$lowest_row + 0.135}]
set trunk_length [expr {($centre_y - $entry_y) + ($middle_x - $port_x)}]
set segments [expr {int(ceil($trunk_length / $step))}]
set net [tree_buffer clk_trunk_0 $port_x $entry_y $clock_net]
for {set k 1} {$k <= $segments} {incr k} {
    set along [expr {$trunk_length * $k / $segments}]
    if {$along <= $centre_y - $entry_y} {
        set x $port_x
        set y [expr {$entry_y + $along}]
    } else {
        set x [expr {$port_x + $along - ($centre_y - $entry_y)}]
        set y $centre_y
    }
    set net [tree_buffer clk_trunk_$k $x $y $net]
}
set root_net $net

# H-TREE TO THE SLICES
# Every slice pin is reached through the same lengths and buffers: the
# middle to the channel between two column pairs (with a repeater halfway),
# the channel to each column, and the column buffer on the centre line to
# the pins above and below it.
foreach side {west east} pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
    set channel_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set halfway_x [expr {($middle_x + $channel_x) / 2}]
    set halfway_net [tree_buffer clk_htree_$side $halfway_x $centre_y $root_net]
    set channel_net [tree_buffer clk_htree_${side}_channel $channel_x $centre_y $halfway_net]
    foreach column_x $pair {
        set index [lsearch -exact $column_xs $column_x]
        set column_net [tree_buffer clk_htree_column_$index $column_x $centre_y $channel_net]
        foreach iterm [dict get $columns $column_x] {
            $iterm connect $column_net
        }
    }
}

# SPINE QUARTERS
# The spine is fed from the four column buffers, each quarter of it (the
# registers nearest one column) through taps of its own, two for the clock
# gates and one for the free registers, so that each group can be delayed on
# its own after the tree is built. Fed from the middle, one tree
# spanned the whole spine behind each gate: the latest leaf came 627 ps
# after the pin against a 522 ps target (runs/closure_build.rst).
proc quarter_of {x} {
    set best 0
    set distance 1e12
    foreach column_x $::column_xs {
        if {abs($column_x - $x) < $distance} {
            set distance [expr {abs($column_x - $x)}]
            set best [lsearch -exact $::column_xs $column_x]
        }
    }
    return $best
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    return [list $x $y]
}

# Moves a cell to (x, y) on the row there; detailed placement legalises it
# after the tree.
proc place_at {inst x y} {
    set row [row_at $y]
    set site [um [[$row getSite] getWidth]]
    set left [expr {round(($x - [um [[$inst getMaster] getWidth]] / 2) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($left * $::dbu)}] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
}

# GATE COPIES
# A gate's registers are halved along the longer side of their bounding box,
# at the median, until each part spans at most TOP_CLOCK_GATE_SPAN_UM or has
# fewer than twice TOP_CLOCK_GATE_MIN_SINKS registers. The largest part keeps
# the gate and every other part gets a copy with the same enable and test
# inputs. Each gate stands at the middle of its registers and is clocked from
# the gate tap of the quarter that holds that middle. Split by quarter alone,
# a gate's tree still spanned 100 um by 69 and came 100 ps after the others.
proc bisect {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [pin_location $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $::env(TOP_CLOCK_GATE_SPAN_UM) ||
        [llength $sinks] < 2 * $::env(TOP_CLOCK_GATE_MIN_SINKS)} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -real -index 0 [lmap sink $sinks {list [lindex [pin_location $sink] $axis] $sink}]]
    set half [expr {[llength $order] / 2}]
    set low [lmap entry [lrange $order 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $order $half end] {lindex $entry 1}]
    return [concat [bisect $low] [bisect $high]]
}

set quarter_gates [dict create]
set copies 0
foreach iterm $gate_pins {
    set inst [$iterm getInst]
    set gclk [$inst findITerm GCLK]
    set sinks {}
    foreach sink [[$gclk getNet] getITerms] {
        if {[$sink isInputSignal]} {
            lappend sinks $sink
        }
    }
    set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [bisect $sinks]]
    set part_index 0
    foreach members $parts {
        if {$part_index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_c$part_index"]
            foreach pin [$inst getITerms] {
                set net [$pin getNet]
                if {[$pin isOutputSignal] || $net eq "NULL"} continue
                [$gate findITerm [[$pin getMTerm] getName]] connect $net
            }
            set net [odb::dbNet_create $block "[[$gclk getNet] getName]_c$part_index"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $members {
                $sink disconnect
                $sink connect $net
            }
            incr copies
        }
        lassign [centroid $members] x y
        place_at $gate $x $y
        set quarter [quarter_of $x]
        set side [expr {$x < [lindex $::column_xs $quarter] ? 0 : 1}]
        dict lappend quarter_gates [expr {2 * $quarter + $side}] [$gate findITerm CLK]
        incr part_index
    }
}

# NORTH STRIP
# The edge registers (u_ingress.edge_*) stand in the north strip, beyond the
# north slice row. On the free taps their clock left the spine's tree at its
# last level and crossed the row on one wire, so they came last at SS (604.1
# ps) and 70 ps after the mean at FF, and hold at the pins could not be met
# (runs/top_edge_registers.rst). Each group of them now has a tap of its own
# beside a column buffer, which feeds a repeater at the spine's edge below
# the nearest gap of the north row. From there a riser runs straight up the
# gap to a buffer at the strip's lowest row. That buffer drives only a root
# buffer beside it, so that the delay buffers of clock_balance.tcl drive one
# near load, and the root drives one leaf buffer for every
# TOP_CLOCK_STRIP_LEAF_SINKS registers in x order. The strip's trees are
# built here and not by the tree builder, whose latency balancing tried to
# delay them to the spine's ahead of the strip buffers and stopped on the
# fixed riser (RSZ-3006).
source $::env(TOP_FLOW)/spine.tcl
set gap_edges [list [um [[$block getDieArea] xMin]] [um [[$block getDieArea] xMax]]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] >= $spine_high} {
        lappend gap_edges [um [$box xMin]] [um [$box xMax]]
    }
}
set gap_xs {}
foreach {low high} [lsort -real $gap_edges] {
    lappend gap_xs [expr {($low + $high) / 2}]
}

set strip_groups [dict create]
set spine_free {}
foreach iterm $free_pins {
    if {![string match {*u_ingress.edge_*} [[$iterm getInst] getName]]} {
        lappend spine_free $iterm
        continue
    }
    set x [lindex [pin_location $iterm] 0]
    set nearest 0
    foreach gap_x $gap_xs {
        if {abs($gap_x - $x) < abs([lindex $gap_xs $nearest] - $x)} {
            set nearest [lsearch -exact $gap_xs $gap_x]
        }
    }
    dict lappend strip_groups $nearest $iterm
}
set free_pins $spine_free

set strip_y [expr {[um $slice_top] + 0.5}]
set strip_nets {}
dict for {index members} $strip_groups {
    set gap_x [lindex $gap_xs $index]
    set quarter [quarter_of $gap_x]
    set column_x [lindex $column_xs $quarter]
    set feed_net [tree_buffer clk_strip_feed_$index [expr {$column_x + 3.0}] [expr {$centre_y - 1.0}] \
        [$block findNet clk_htree_column_$quarter]]
    set rise_net [tree_buffer clk_strip_rise_$index $gap_x [expr {[um $spine_high] - 0.5}] $feed_net]
    set strip_net [tree_buffer clk_strip_$index $gap_x $strip_y $rise_net]
    set net [tree_buffer clk_strip_${index}_root $gap_x $strip_y $strip_net]
    set order [lsort -real -index 0 [lmap iterm $members {list [lindex [pin_location $iterm] 0] $iterm}]]
    set leaves [expr {int(ceil([llength $order] / double($::env(TOP_CLOCK_STRIP_LEAF_SINKS))))}]
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
        set first [expr {$leaf * [llength $order] / $leaves}]
        set last [expr {($leaf + 1) * [llength $order] / $leaves - 1}]
        set cluster [lmap entry [lrange $order $first $last] {lindex $entry 1}]
        lassign [centroid $cluster] x y
        set leaf_net [tree_buffer clk_strip_${index}_leaf_$leaf $x $y $net]
        foreach iterm $cluster {
            $iterm connect $leaf_net
        }
    }
    lappend strip_nets $strip_net
}

set quarter_free [dict create]
foreach iterm $free_pins {
    dict lappend quarter_free [quarter_of [lindex [pin_location $iterm] 0]] $iterm
}

# Each quarter has two gate taps, one for the gates west of its column and
# one for those east of it, since one tap's tree to about 80 gates took four
# levels of buffers.
set tap_nets {}
for {set index 0} {$index < 4} {incr index} {
    set column_x [lindex $column_xs $index]
    set column_net [$block findNet clk_htree_column_$index]
    foreach side {0 1} {
        set tap [expr {2 * $index + $side}]
        if {[dict exists $quarter_gates $tap]} {
            set net [tree_buffer clk_spine_gates_$tap [expr {$column_x + 2.0 * $side - 1.0}] \
                [expr {$centre_y - 1.0}] $column_net]
            foreach iterm [dict get $quarter_gates $tap] {
                $iterm connect $net
            }
            lappend tap_nets $net
        }
    }
    if {[dict exists $quarter_free $index]} {
        set net [tree_buffer clk_spine_free_$index $column_x [expr {$centre_y + 1.0}] $column_net]
        foreach iterm [dict get $quarter_free $index] {
            $iterm connect $net
        }
        lappend tap_nets $net
    }
}
set gate_pins [concat {*}[dict values $quarter_gates]]

# The trunk, H-tree and strip risers are complete as placed, so no later
# repair may buffer them.
foreach net [$block getNets] {
    if {[regexp {^clk_(trunk|htree|strip_(feed|rise))_} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# TRUNK WIRES
# The router took most of the trunk and H-tree on M4 and M5 (587 and 471 um
# of guides, 288 on M6, none on M7, in the build of runs/make_signoff.rst),
# where a wire of plain width has 19 ohm/um against 12 on M6 and M7. Double
# width and spacing on every clock layer bring M4 and M5 near the figure the
# trunk is estimated with.
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend widths $name:[expr {2 * [um [$layer getWidth]]}]
    lappend spacings $name:[expr {2 * [um [$layer getSpacing]]}]
}
create_ndr -name clk_trunk -width $widths -spacing $spacings
foreach net [$block getNets] {
    if {[$net getName] eq "clk" || [regexp {^clk_(trunk|htree|strip_(feed|rise))_} [$net getName]]} {
        assign_ndr -ndr clk_trunk -net [$net getName]
    }
}

# TREE NETS
# Only the spine's nets get a tree from the builder. Every gated net is listed,
# because a gated net left out of -clk_nets gets no tree at all. The builder
# splits the list on spaces, so it is passed as a plain string.
set clock_nets [concat [lmap net $tap_nets {$net getName}] pclk]
foreach iterm $gate_pins {
    lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
# The builder gives each tree's root net a non-default rule of its own. With a
# copy of each gate per part, that made 338 rules, and global routing could
# not clear the overflow where four gate copies and their root buffers stood
# together; the spine's trees span at most 60 um, so none gets one.
set tree_args [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list $::env(TOP_CLOCK_TREE_CELL) \
    -clk_nets [join $clock_nets " "]]
if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
    lappend tree_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
    lappend tree_args -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
set ::env(CTS_ARGS) $tree_args

# CLOCK WIRES
# The trunk and the spine's long clock nets run on M6 and M7, so clock wires
# are estimated on those layers rather than at the platform's figure.
set_wire_rc -clock -layers {M6 M7}

utl::info FLW 930 "Clock trunk: [expr {$segments + 1}] buffers over [format %.1f $trunk_length] um\
    from the first row, H-tree to [llength $slice_pins] slices, [llength $gate_pins] gates and\
    [llength $free_pins] free registers on the spine taps of four quarters, $copies gate copies,\
    [llength $strip_nets] strip taps for [llength [concat {*}[dict values $strip_groups]]] edge registers."
