# ORFS sources this file inside a procedure, so the procedures below share
# these through the global scope.
global block groups delay_cell delay_count target strip_target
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
# Clock gates stay on their net. A split ahead of a gate adds a buffer to
# its whole tree, and on one placement such a gate (u_egress.u_tag_gate)
# gave the spine's latest leaf, which the whole spine is padded to.
set leaf_split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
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

# MIXED LEAVES
# The long-wire repair leaves some buffers that drive registers and further
# buffers on one net. A delay ahead of such a buffer also delays the leaves
# below it, which already come later: one leaf padded for its own registers
# took two registers below it 75 ps past the rest. Those registers get a leaf
# buffer of their own at their centre.
set mixed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set registers {}
    set buffers 0
    set driven 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driven [string match BUF* [$master getName]]
        } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
            lappend registers $iterm
        } elseif {[string match BUF* [$master getName]]} {
            incr buffers
        }
    }
    if {!$driven || $buffers == 0 || [llength $registers] == 0} continue
    set x 0.0
    set y 0.0
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + double($pin_x) / $scale / [llength $registers]}]
        set y [expr {$y + double($pin_y) / $scale / [llength $registers]}]
    }
    insert_buffer -load_pins [lmap iterm $registers {sta::find_pin \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
        -buffer_cell $::env(TOP_CLOCK_TREE_CELL) -location [list $x $y] \
        -buffer_name clk_leaf_own_$mixed -net_name clk_leaf_own_$mixed
    incr mixed
}
estimate_parasitics -placement
utl::info FLW 943 "Registers moved off mixed clock nets: $mixed leaves"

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
# One free group for each quarter's free tap and one for each strip tap; the
# gates of each quarter's gate tap, each with its own group.
set groups [dict create]
set strips [dict create]
for {set index 0} {$index < 8} {incr index} {
    set net [$block findNet clk_strip_$index]
    if {$net ne "NULL"} {
        dict set strips strip_$index [clock_sinks $net]
    }
}
set gates {}
set quarter_gates [dict create]
for {set index 0} {$index < 8} {incr index} {
    set net [$block findNet clk_spine_free_$index]
    if {$net ne "NULL"} {
        dict set groups free_$index [clock_sinks $net]
    }
    set net [$block findNet clk_spine_gates_$index]
    if {$net ne "NULL"} {
        set members [clock_sinks $net]
        dict set quarter_gates $index [lmap iterm $members {[$iterm getInst] getName}]
        lappend gates {*}$members
    }
}
foreach iterm $gates {
    set gate [[$iterm getInst] getName]
    dict set groups $gate [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
}

# LEAVES
# A leaf is a buffer that drives registers of one group.
proc group_leaves {iterms} {
    set leaves [dict create]
    foreach iterm $iterms {
        foreach pin [[$iterm getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {[string match BUF* [[$driver getMaster] getName]]} {
            dict lappend leaves [$driver getName] $iterm
        }
    }
    return $leaves
}

proc latest_leaf {name} {
    set leaves [group_leaves [dict get $::groups $name]]
    if {[dict size $leaves] == 0} {
        return [group_mean $name]
    }
    return [tcl::mathfunc::max {*}[dict values [dict map {leaf iterms} $leaves { mean_arrival $iterms }]]]
}

# Delay buffers ahead of one input pin stand on the cell they drive. Left
# where insert_buffer puts them, some stood at the upstream driver, and a
# BUFx2 then drove the whole branch wire: one leaf came 94 ps late and
# another saw 56 ps of clock slew at SS.
proc delay_ahead {inst_name pin_name prefix count} {
    set inst [$::block findInst $inst_name]
    set box [$inst getBBox]
    set scale [$::block getDbUnitsPerMicron]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $scale}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $scale}]]
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -load_pins [list [sta::find_pin $inst_name/$pin_name]] -buffer_cell $::delay_cell \
            -location $location -buffer_name ${prefix}_$::delay_count -net_name ${prefix}_$::delay_count
        incr ::delay_count
    }
}
set delay_count 0

# TARGET FLOOR
# Delays can only make a register later. If a leaf already comes after the
# target, the target moves to that leaf, and the slices then come early by
# the difference.
set latest_leaves [dict map {name iterms} $groups { latest_leaf $name }]
set groups [dict merge $groups $strips]
set latest [tcl::mathfunc::max {*}[dict values $latest_leaves]]
if {$latest > $target} {
    utl::warn FLW 938 [format "Spine leaf at %.1f ps, later than the target %.1f ps; target moved" $latest $target]
    set target $latest
}

# STRIP TARGET
# Sign-off's port window is centred on the mean over the top's own
# registers, which the slices' registers are not part of, so the edge
# registers aim TOP_CLOCK_STRIP_LEAD_PS ahead of the spine's target as it
# stands after the floor. The lead keeps them inside the window if the
# strip's wire comes later after routing, and eases hold at the pins at FF.
set strip_target [expr {$target - $::env(TOP_CLOCK_STRIP_LEAD_PS)}]
utl::info FLW 946 [format "Strip target %.1f ps, %.1f ps ahead of the spine's target" $strip_target $::env(TOP_CLOCK_STRIP_LEAD_PS)]

# FREE TAPS
# Each quarter's free tap delays its registers as one, as far as their latest
# leaf allows. The leaves take the rest of the way one by one.
proc pad_tap {net_name latest_proc {goal ""}} {
    if {$goal eq ""} {
        set goal $::target
    }
    # Until a buffer has been measured, one is assumed to add 20 ps, so that
    # a tap within that of the target is left alone: a first buffer added on
    # any gap took two gate taps 23 ps past the target.
    set added 0
    set step 20.0
    set latest [uplevel #0 $latest_proc]
    while {$goal - $latest > max($step, 1.0) && $added < 40} {
        insert_buffer -net $net_name -buffer_cell $::delay_cell \
            -buffer_name ${net_name}_delay_$added -net_name ${net_name}_delay_$added
        estimate_parasitics -placement
        set later [uplevel #0 $latest_proc]
        set step [expr {$later - $latest}]
        set latest $later
        incr added
    }
    return [list $added $latest]
}
for {set index 0} {$index < 8} {incr index} {
    if {![dict exists $groups free_$index]} continue
    lassign [pad_tap clk_spine_free_$index [list latest_leaf free_$index]] added latest
    utl::info FLW 932 [format "Free tap %d: %d delay buffers, latest free leaf %.1f ps" $index $added $latest]
}

dict for {name iterms} $strips {
    lassign [pad_tap clk_$name [list latest_leaf $name] $strip_target] added latest
    utl::info FLW 944 [format "Strip tap %s: %d delay buffers, latest edge leaf %.1f ps (target %.1f ps)" \
        [string range $name 6 end] $added $latest $strip_target]
}

# GATE TAPS
# Likewise each quarter's gate tap delays its gates, as far as their latest
# gated leaf allows.
proc latest_gated {names} {
    return [tcl::mathfunc::max {*}[lmap name $names { latest_leaf $name }]]
}
dict for {index names} $quarter_gates {
    lassign [pad_tap clk_spine_gates_$index [list latest_gated $names]] added latest
    utl::info FLW 933 [format "Gate tap %d: %d delay buffers, latest gated leaf %.1f ps" $index $added $latest]
}

# CLOCK GATES
# Each gate is then clocked later by whole buffers, up to its own latest leaf.
# The step is measured on the first gate padded.
set padded 0
set gate_step 0.0
foreach iterm $gates {
    set gate [[$iterm getInst] getName]
    set latest [latest_leaf $gate]
    if {$gate_step == 0.0} {
        if {$target - $latest < 20.0} continue
        delay_ahead $gate CLK clk_gate_delay 1
        incr padded
        estimate_parasitics -placement
        set gate_step [expr {[latest_leaf $gate] - $latest}]
        set latest [latest_leaf $gate]
    }
    if {$gate_step <= 0.0} continue
    set count [expr {int(floor(($target - $latest) / $gate_step))}]
    if {$count > 0} {
        delay_ahead $gate CLK clk_gate_delay $count
        incr padded $count
    }
}
estimate_parasitics -placement

# EVERY LEAF
# Every leaf now gets the whole buffers that bring its mean up to the
# target without passing it, and the leaves of the edge registers up to the
# strip's target. Rounding to the nearest buffer took some leaves 13 ps past
# the target, and the latest leaf sets the insertion delay. Some
# leaves drive other leaves too (the repair's wire buffers and the split
# buffers), so a leaf counts the buffers already put ahead of the leaves
# above it, and leaves are taken from the root down. The second pass catches
# leaves that the measured step missed.
proc leaves_above {name} {
    set above {}
    set inst [$::block findInst $name]
    while {[set input [$inst findITerm A]] ne "NULL" && [set net [$input getNet]] ne "NULL"} {
        set inst ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
            }
        }
        if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} break
        lappend above [$inst getName]
    }
    return $above
}

set leaf_delays 0
set leaf_step 0.0
foreach pass {1 2} {
    set padding [dict create]
    dict for {name iterms} $groups {
        set leaves [group_leaves $iterms]
        set order [lsort -integer -index 1 [lmap leaf [dict keys $leaves] {
            list $leaf [llength [leaves_above $leaf]]
        }]]
        foreach entry $order {
            set leaf [lindex $entry 0]
            set members [dict get $leaves $leaf]
            set mean [mean_arrival $members]
            set leaf_target $target
            if {[llength [lsearch -all -not -glob [lmap iterm $members {[$iterm getInst] getName}] \
                    {*u_ingress.edge_*}]] == 0} {
                set leaf_target $strip_target
            }
            if {$leaf_step == 0.0} {
                if {$leaf_target - $mean < 20.0} continue
                delay_ahead $leaf A clk_leaf_delay 1
                incr leaf_delays
                estimate_parasitics -placement
                set leaf_step [expr {[mean_arrival $members] - $mean}]
                set mean [mean_arrival $members]
            }
            foreach upper [leaves_above $leaf] {
                if {[dict exists $padding $upper]} {
                    set mean [expr {$mean + [dict get $padding $upper] * $leaf_step}]
                }
            }
            set count [expr {int(floor(($leaf_target - $mean) / $leaf_step))}]
            if {$count > 0} {
                delay_ahead $leaf A clk_leaf_delay $count
                incr leaf_delays $count
                dict set padding $leaf $count
            }
        }
    }
    estimate_parasitics -placement
}
utl::info FLW 937 [format "Leaf delay buffers: %d, %.1f ps each; gate delay buffers: %d, %.1f ps each" \
    $leaf_delays $leaf_step $padded $gate_step]

# RESULT
set lines {}
dict for {name iterms} $groups {
    set values [lmap iterm $iterms { arrival $iterm }]
    lappend lines [format "  %-44s %5d  %6.1f %6.1f %6.1f" $name [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
utl::info FLW 934 "[format "Target %.1f ps." $target] Late arrivals at SS by group (count, min, mean, max in ps):\n[join $lines \n]"
