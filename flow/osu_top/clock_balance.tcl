# ORFS sources this file inside a procedure, so the procedures below share
# these through the global scope.
global block groups
set block [ord::get_db_block]
set delay_cell $::env(TOP_CLOCK_DELAY_CELL)
set_cmd_units -time ps
set_propagated_clock [all_clocks]

# WIDE BRANCHES
# The builder stops its H-tree at fifteen leaf buffers a branch. In the
# spine's wide regions that leaves a branch buffer driving its leaves over
# up to 165 um of wire, and the far leaves come 60 to 140 ps late. A branch
# wider than TOP_CLOCK_BRANCH_SPAN_UM is split into its west and east halves,
# each behind a buffer of its own at its centre.
set scale [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
        }
    }
    if {[llength $loads] < 8} continue
    set loads [lsort -integer -index 0 $loads]
    set span [expr {double([lindex $loads end 0] - [lindex $loads 0 0]) / $scale}]
    if {$span <= $::env(TOP_CLOCK_BRANCH_SPAN_UM)} continue
    set half [expr {[llength $loads] / 2}]
    foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
        insert_buffer -load_pins [lmap load $part {sta::find_pin \
                "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"}] \
            -buffer_cell $::env(TOP_CLOCK_TREE_CELL) -location [list [expr {$x / $scale}] [expr {$y / $scale}]] \
            -buffer_name clk_branch_split_$split -net_name clk_branch_split_$split
        incr split
    }
}
estimate_parasitics -placement
utl::info FLW 936 "Wide clock branches split: [expr {$split / 2}]"

# WIDE LEAVES
# A few leaf clusters come out of the builder and the long-wire repair
# spread over up to 130 um, and their far registers see over 80 ps of clock
# slew and come 100 ps late, which no hold repair can make up on the scan
# inputs. A leaf wider than TOP_CLOCK_LEAF_SPAN_UM is split along its longer
# side at the widest gap between its registers. Splitting at the middle
# register left a far register with half of a near cluster (139 um, 101 ps
# of clock slew at TT), and on one placement gave 158 ps of skew at the tree
# against 133 at the gap. Repeating the split on the new leaves gave 154 ps,
# so it runs once.
set leaf_split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
        }
    }
    if {[llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $scale}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $scale}]
    if {max($width, $height) <= $::env(TOP_CLOCK_LEAF_SPAN_UM)} continue
    set axis [expr {$width >= $height ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $loads]} {incr index} {
        set gap [expr {[lindex $loads $index $axis] - [lindex $loads [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    foreach part [list [lrange $loads 0 [expr {$cut - 1}]] [lrange $loads $cut end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
        insert_buffer -load_pins [lmap load $part {sta::find_pin \
                "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"}] \
            -buffer_cell $::env(TOP_CLOCK_TREE_CELL) -location [list [expr {$x / $scale}] [expr {$y / $scale}]] \
            -buffer_name clk_leaf_split_$leaf_split -net_name clk_leaf_split_$leaf_split
        incr leaf_split
    }
}
estimate_parasitics -placement
utl::info FLW 942 "Wide clock leaves split: [expr {$leaf_split / 2}]"

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(ICG|DFF|SDF)} [$master getName]]} {
            lappend sinks $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend sinks {*}[clock_sinks [$output getNet]]
            }
        }
    }
    return $sinks
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late arrival of the rising edge at the slow corner, in ps
proc arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc group_mean {name} {
    return [mean_arrival [dict get $::groups $name]]
}

# SLICE PINS AND TARGET
# The spine's registers are clocked at the slices' mean pin arrival plus the
# slice's own latency from its clock pin to its registers.
set slice_pins {}
foreach iterm [[$block findNet clk] getITerms] {
    if {[[$iterm getInst] getName] eq "clk_trunk_0_buf"} {
        set trunk_pin $iterm
    }
}
foreach iterm [clock_sinks [[[$trunk_pin getInst] findITerm Y] getNet]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend slice_pins $iterm
    }
}
set slice_arrivals [lmap iterm $slice_pins { arrival $iterm }]
set slice_mean [expr {[tcl::mathop::+ {*}$slice_arrivals] / [llength $slice_arrivals]}]
source $::env(TOP_FLOW)/slice_latency.tcl
set latency [slice_latency]
set target [expr {$slice_mean + $latency}]
utl::info FLW 931 [format "Slice clock pins: %.1f to %.1f ps, slice latency %.1f ps, target at the spine's registers %.1f ps" \
    [tcl::mathfunc::min {*}$slice_arrivals] [tcl::mathfunc::max {*}$slice_arrivals] $latency $target]

set stages {}
foreach name [list clk_trunk_0 clk_trunk_1 clk_trunk_2 clk_trunk_3 clk_trunk_4 clk_htree_west \
        clk_htree_west_channel clk_htree_column_0] {
    set inst [$block findInst ${name}_buf]
    if {$inst ne "NULL"} {
        lappend stages [format "%s %.1f" $name [arrival [$inst findITerm Y]]]
    }
}
utl::info FLW 935 "Trunk buffer outputs (late, ps): [join $stages {, }]"

# REGISTER GROUPS
set groups [dict create free [clock_sinks [$block findNet clk_spine_free]]]
set gates [clock_sinks [$block findNet clk_spine_gates]]
foreach iterm $gates {
    set gate [[$iterm getInst] getName]
    dict set groups $gate [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
}

# LEAVES
# Within each group the leaves still spread by about 90 ps, from branches of
# unequal depth and wire. Every leaf buffer whose registers come earlier
# than the group's 90th percentile gets delay buffers ahead of it, so that
# the group closes up from below. The tap and gate delays added after this
# are that much shorter, and the insertion delay does not grow.
set leaf_step 0.0
set leaf_delays 0
dict for {name iterms} $groups {
    set leaves [dict create]
    set probes [dict create]
    foreach iterm $iterms {
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {[string match BUF* [[$driver getMaster] getName]]} {
            dict lappend leaves [$driver getName] [arrival $iterm]
            dict set probes [$driver getName] $iterm
        }
    }
    if {[dict size $leaves] < 4} continue
    set means [dict map {leaf values} $leaves {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]
    set sorted [lsort -real [dict values $means]]
    set reference [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    dict for {leaf mean} $means {
        set input [sta::find_pin $leaf/A]
        if {$leaf_step == 0.0 && $reference - $mean > 12.5} {
            set probe [dict get $probes $leaf]
            set before [arrival $probe]
            insert_buffer -load_pins [list $input] -buffer_cell $delay_cell \
                -buffer_name clk_leaf_delay_$leaf_delays -net_name clk_leaf_delay_$leaf_delays
            incr leaf_delays
            estimate_parasitics -placement
            set leaf_step [expr {[arrival $probe] - $before}]
            set mean [expr {$mean + $leaf_step}]
        }
        if {$leaf_step <= 0.0} continue
        set count [expr {int(round(($reference - $mean) / $leaf_step))}]
        for {set k 0} {$k < $count} {incr k} {
            insert_buffer -load_pins [list $input] -buffer_cell $delay_cell \
                -buffer_name clk_leaf_delay_$leaf_delays -net_name clk_leaf_delay_$leaf_delays
            incr leaf_delays
        }
    }
}
estimate_parasitics -placement
utl::info FLW 937 [format "Leaf delay buffers: %d, %.1f ps each" $leaf_delays $leaf_step]

# TARGET FLOOR
# A group that comes later than the target can't be made earlier here. The
# target then moves to the latest group, so that the spine's groups still
# close up on each other, and the slices come early by the difference.
set latest_group [tcl::mathfunc::max {*}[lmap name [dict keys $groups] { group_mean $name }]]
if {$latest_group > $target} {
    utl::warn FLW 938 [format "Spine group at %.1f ps, later than the target %.1f ps; target moved" \
        $latest_group $target]
    set target $latest_group
}

# FREE REGISTERS
# Whole buffers are added behind the free tap while the group's mean stays
# more than half a buffer short of the target.
set added 0
set mean [group_mean free]
set step 0.0
while {$target - $mean > $step / 2 && $added < 40} {
    insert_buffer -net clk_spine_free -buffer_cell $delay_cell \
        -buffer_name clk_spine_free_delay_$added -net_name clk_spine_free_delay_$added
    estimate_parasitics -placement
    set later [group_mean free]
    set step [expr {$later - $mean}]
    set mean $later
    incr added
}
utl::info FLW 932 [format "Free registers: %d delay buffers, mean %.1f ps" $added $mean]

# CLOCK GATES
# The gate tap is delayed until the latest gated group meets the target,
# and every earlier group then gets its own buffers ahead of its gate.
set means [dict map {gate iterms} [dict remove $groups free] { mean_arrival $iterms }]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set added 0
set step 0.0
while {$target - $latest > $step / 2 && $added < 40} {
    insert_buffer -net clk_spine_gates -buffer_cell $delay_cell \
        -buffer_name clk_spine_gates_delay_$added -net_name clk_spine_gates_delay_$added
    estimate_parasitics -placement
    set later [tcl::mathfunc::max {*}[dict values [dict map {gate iterms} [dict remove $groups free] \
        { mean_arrival $iterms }]]]
    set step [expr {$later - $latest}]
    set latest $later
    incr added
}
utl::info FLW 933 [format "Gate tap: %d delay buffers, latest gated group %.1f ps" $added $latest]

# A buffer ahead of one gate drives a single clock pin, so its delay is
# measured on the first gate padded and used for the rest. A second pass
# catches the groups that the first one left more than half a buffer short.
set padded 0
set gate_step 0.0
foreach pass {1 2} {
    foreach iterm $gates {
        set gate [[$iterm getInst] getName]
        set mean [group_mean $gate]
        if {$gate_step == 0.0 && $target - $mean > $step / 2} {
            insert_buffer -load_pins [list [sta_pin $iterm]] -buffer_cell $delay_cell \
                -buffer_name clk_gate_delay_$padded -net_name clk_gate_delay_$padded
            incr padded
            estimate_parasitics -placement
            set gate_step [expr {[group_mean $gate] - $mean}]
            set mean [group_mean $gate]
        }
        if {$gate_step <= 0.0} continue
        set count [expr {int(round(($target - $mean) / $gate_step))}]
        for {set k 0} {$k < $count} {incr k} {
            insert_buffer -load_pins [list [sta_pin $iterm]] -buffer_cell $delay_cell \
                -buffer_name clk_gate_delay_$padded -net_name clk_gate_delay_$padded
            incr padded
        }
    }
    estimate_parasitics -placement
}

# RESULT
set lines {}
dict for {name iterms} $groups {
    set values [lmap iterm $iterms { arrival $iterm }]
    lappend lines [format "  %-44s %5d  %6.1f %6.1f %6.1f" $name [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
utl::info FLW 934 "Gate delay buffers: $padded. Late arrivals at SS by group (count, min, mean, max in ps):\n[join $lines \n]"
