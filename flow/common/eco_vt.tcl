# VT ECO ON THE ROUTED DATABASE: CHOICE OF SWAPS
# Run by flow/common/eco_vt_apply.tcl in a session of its own on the routed
# database, and writes the swaps it chose to ECO_SWAPS, one instance and its
# new master a line. A Vt swap keeps each cell's footprint and pins, so every
# route stands and no router runs. Timing comes from an OpenRCX extraction of
# the routed database, read for each corner. Extraction drops the routes'
# patches from the session's database, so this session writes no database.
#
#   1. RVT cells whose output has less than eco_rvt_margin ps of setup slack
#      become LVT, which has no cap.
#   2. LVT cells with less than eco_setup_target ps of setup slack become
#      SLVT, worst first, as far as SLVT cells with more than eco_slvt_floor
#      ps of slack can go back to LVT and the share stays a tenth of a point
#      under the cap. A cell that goes back under half that floor returns to
#      SLVT and stays. An LVT flop that launches a failing path becomes SLVT
#      once every other cell on the path that may move is SLVT.
#   3. A swapped cell whose output (or a flop's data input) then has less
#      than eco_hold_floor ps of hold slack goes back to its first Vt.
#   4. Endpoints with less than eco_hold_target ps of hold slack at any
#      corner have one cell of their worst hold path made a Vt slower (SLVT
#      to LVT, LVT to RVT) each round: the one with the most setup slack,
#      if it has at least eco_hold_setup_floor ps. The flop that launches the
#      path may be taken too. A swap that leaves its cell under
#      eco_hold_setup_undo ps of setup slack, or lowers the hold slack at its
#      inputs under the target, is undone and the cell stays. Paths from
#      input ports are held to eco_port_hold_margin ps more, because their
#      budget is taken from a reference register's clock pin that sign-off
#      picks from its own parasitics, and that pin's clock came about 10 ps
#      earlier there than in this session.
#   5. A cell whose output slew is within eco_slew_margin percent of the
#      kit's limit becomes a Vt faster (RVT to LVT, LVT to SLVT under the
#      cap), since repair judged those nets on estimated parasitics.
#
# Clock gates, clock cells, delay cells and ties keep their Vt. Flops move
# only as the launching flop of a path in phases 2 and 4.

set eco_rvt_margin 25.0
set eco_slvt_floor 15.0
set eco_setup_target 2.0
set eco_hold_floor 5.0
set eco_rounds 6
set eco_hold_target 2.0
set eco_hold_setup_floor 25.0
set eco_hold_setup_undo 10.0
set eco_hold_rounds 4
set eco_port_hold_margin 12.0
# Every output pin of the kit's Liberty carries max_transition 320 ps.
set eco_slew_limit 320.0
set eco_slew_margin 5.0

# PARASITICS
# ECO_ESTIMATE=1 times a global-route database instead, to try the script.
# A swap drops the parasitics of the cell's nets from the session, so they are
# read again after every batch of swaps.
set_propagated_clock [all_clocks]
set ::eco_estimate [expr {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) == 1}]
if {!$::eco_estimate} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set ::eco_spef $::env(RESULTS_DIR)/6_eco.spef
    write_spef $::eco_spef
}

proc eco_parasitics {} {
    if {$::eco_estimate} {
        estimate_parasitics -global_routing
    } else {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::eco_spef
        }
    }
}
eco_parasitics

source [file join [file dirname [file normalize [info script]]] vt_cells.tcl]

# Vt of a cell: SL, L or R; empty for cells outside the three flavours
proc eco_vt {ref} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt]} { return $vt }
    return ""
}

# Cells that keep their Vt: flops, clock gates, delay cells, clock inverters,
# ties and every cell that drives a clock net.
proc eco_fixed {cell ref} {
    if {[regexp {^(DFF|SDF|ICG|HB|CKINV|TIE|TAPCELL|FILLER|DECAP|DHL|DLL)} $ref]} { return 1 }
    return [vt_clock_cell $cell]
}

proc eco_flop {ref} {
    return [regexp {^(DFF|SDF)} $ref]
}

# Flops are not among the cells listed at the start, so a flop's first Vt is
# kept in ::eco_flops when it first moves.
set ::eco_flops [dict create]
proc eco_swap {cell to} {
    set ref [get_property $cell ref_name]
    set from [eco_vt $ref]
    set twin [regsub "_ASAP7_75t_${from}\$" $ref "_ASAP7_75t_${to}"]
    set lib_cell [vt_lib_cell $twin]
    if {$lib_cell eq ""} { return 0 }
    set name [get_full_name $cell]
    if {[eco_flop $ref] && ![dict exists $::eco_flops $name]} {
        dict set ::eco_flops $name [list $cell $from]
    }
    replace_cell $cell $lib_cell
    return 1
}

# Worst slack at a cell's pins of the given directions, clock pins aside. On
# a logic cell the inputs add nothing to the output; on a flop they are its
# own setup and hold checks, which move with its Vt.
proc eco_pin_slack {cell check directions} {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ni $directions || [get_property $pin is_register_clock]} { continue }
        set pin_slack [get_property $pin slack_$check]
        if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    return $slack
}

# Worst path of each endpoint under a slack: its slack, the flop that
# launches it (empty for a port), the other cells that drive along it and
# whether it starts at a port.
# The path ends are read out before any other timing query, which frees
# them.
proc eco_paths {delay slack_max args} {
    set paths {}
    foreach end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $slack_max] {
        set start_pin [get_property $end startpoint]
        set start ""
        if {![$start_pin is_top_level_port]} {
            set start [$start_pin instance]
            if {![eco_flop [get_property $start ref_name]]} { set start "" }
        }
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} { continue }
            set cell [$pin instance]
            if {$cell ne $start} { lappend cells $cell }
        }
        lappend paths [list [get_property $end slack] $start $cells [$start_pin is_top_level_port]]
    }
    return $paths
}

# SLVT cells among those the cap counts: taps, fill and decap aside
proc eco_slvt_count {} {
    set count 0
    foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
        if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} { incr count }
    }
    return $count
}

proc eco_report {label} {
    utl::info FLW 970 [format "Vt ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

proc eco_corner_report {label} {
    foreach corner $::env(CORNERS) {
        utl::info FLW 980 [format "Vt ECO %s, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

eco_report "before"
eco_corner_report "before"

# Cells that may move, each with its first Vt
set eco_first {}
set movable [dict create]
set counted 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $ref]} { incr counted }
    set vt [eco_vt $ref]
    if {$vt eq "" || [eco_fixed $cell $ref]} { continue }
    lappend eco_first [list $cell $vt]
    dict set movable [get_full_name $cell] 1
}
set allowed [expr {int(($::env(SLVT_MAX_PCT) - 0.1) / 100.0 * $counted)}]

# 1. RVT TO LVT
set rvt_moved 0
foreach entry $eco_first {
    lassign $entry cell vt
    if {$vt ne "R"} { continue }
    if {[vt_output_slack $cell max] < $eco_rvt_margin && [eco_swap $cell L]} { incr rvt_moved }
}
eco_parasitics
utl::info FLW 971 "Vt ECO: $rvt_moved RVT cells to LVT"
eco_report "after RVT to LVT"

# 2. LVT TO SLVT UNDER THE CAP
set kept [dict create]
for {set round 0} {$round < $eco_rounds} {incr round} {
    if {[worst_slack -max] >= $eco_setup_target} { break }
    set slvt_count [eco_slvt_count]

    set up {}
    set down {}
    foreach entry $eco_first {
        set cell [lindex $entry 0]
        set name [get_full_name $cell]
        set current [eco_vt [get_property $cell ref_name]]
        if {$current eq "L"} {
            set slack [vt_output_slack $cell max]
            if {$slack < $eco_setup_target} { lappend up [list $slack $cell] }
        } elseif {$current eq "SL" && ![dict exists $kept $name]} {
            set slack [vt_output_slack $cell max]
            if {$slack > $eco_slvt_floor} { lappend down [list $slack $cell] }
        }
    }

    # Launching flops
    # SLVT flops are don't-use in the kit, yet repair already leaves a few.
    # One is taken here only when the rest of its failing path is SLVT, and
    # it counts under the cap like any other cell.
    set launchers [dict create]
    foreach path [eco_paths max $eco_setup_target] {
        lassign $path slack start cells
        if {$start eq "" || [vt_clock_cell $start]} { continue }
        if {[eco_vt [get_property $start ref_name]] ne "L"} { continue }
        set ready 1
        foreach cell $cells {
            if {[dict exists $movable [get_full_name $cell]] && [eco_vt [get_property $cell ref_name]] ne "SL"} {
                set ready 0
                break
            }
        }
        if {$ready} { dict set launchers [get_full_name $start] [list $slack $start] }
    }
    lappend up {*}[dict values $launchers]

    set room [expr {$allowed - $slvt_count}]
    set count [expr {min([llength $up], max(0, $room + [llength $down]))}]
    if {$count == 0} { break }

    set lowered 0
    set undone 0
    if {$count > $room} {
        set need [expr {$count - $room}]
        set swapped {}
        foreach entry [lrange [lsort -real -decreasing -index 0 $down] 0 [expr {$need - 1}]] {
            if {[eco_swap [lindex $entry 1] L]} { lappend swapped [lindex $entry 1] }
        }
        eco_parasitics
        foreach cell $swapped {
            if {[vt_output_slack $cell max] < $eco_slvt_floor / 2} {
                eco_swap $cell SL
                dict set kept [get_full_name $cell] 1
                incr undone
            } else {
                incr lowered
            }
        }
        set count [expr {min($count, $room + $lowered)}]
    }
    set raised 0
    set flops 0
    foreach entry [lrange [lsort -real -increasing -index 0 $up] 0 [expr {$count - 1}]] {
        set cell [lindex $entry 1]
        if {[eco_swap $cell SL]} {
            incr raised
            if {[dict exists $launchers [get_full_name $cell]]} { incr flops }
        }
    }
    eco_parasitics
    utl::info FLW 972 "Vt ECO round $round: $raised cells to SLVT ($flops launching flops), $lowered to LVT ($undone undone)"
    if {$raised == 0} { break }
}
eco_report "after SLVT exchange"

# 3. HOLD FLOOR
# Every cell is judged before the first swap back, since a swap leaves its
# nets without parasitics until they are read again.
set restore {}
foreach entry [concat $eco_first [dict values $::eco_flops]] {
    lassign $entry cell vt
    if {[eco_vt [get_property $cell ref_name]] eq $vt} { continue }
    if {[eco_pin_slack $cell min {input output}] < $eco_hold_floor} { lappend restore $entry }
}
foreach entry $restore {
    eco_swap {*}$entry
}
eco_parasitics
utl::info FLW 973 "Vt ECO: [llength $restore] cells back to their first Vt for hold"
eco_report "after hold floor"

# 4. SLOWER VT FOR HOLD
eco_corner_report "before hold repair"
set hold_kept [dict create]
set hold_slowed 0
set hold_undone 0
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
    set paths {}
    foreach corner $::env(CORNERS) {
        foreach path [eco_paths min [expr {$eco_hold_target + $eco_port_hold_margin}] -scenes $corner] {
            if {[lindex $path 0] < $eco_hold_target || [lindex $path 3]} { lappend paths $path }
        }
    }
    if {![llength $paths]} { break }

    # One cell a path
    set chosen [dict create]
    foreach path $paths {
        lassign $path slack start cells
        set best ""
        set best_slack $eco_hold_setup_floor
        foreach cell [concat [list $start] $cells] {
            if {$cell eq "" || [dict exists $hold_kept [get_full_name $cell]]} { continue }
            set ref [get_property $cell ref_name]
            if {[eco_vt $ref] ni {SL L}} { continue }
            if {$cell eq $start} {
                if {[vt_clock_cell $cell]} { continue }
            } elseif {[eco_fixed $cell $ref]} {
                continue
            }
            set setup [eco_pin_slack $cell max {input output}]
            if {$setup >= $best_slack} {
                set best $cell
                set best_slack $setup
            }
        }
        if {$best ne ""} { dict set chosen [get_full_name $best] $best }
    }
    if {![dict size $chosen]} { break }

    # Swap and check
    # Slacks are read for the whole batch before its first swap and after the
    # parasitics are read again, never between swaps.
    set before {}
    foreach cell [dict values $chosen] {
        lappend before [list $cell [eco_vt [get_property $cell ref_name]] [eco_pin_slack $cell min input]]
    }
    set swapped {}
    foreach entry $before {
        lassign $entry cell from
        if {[eco_swap $cell [dict get {SL L L R} $from]]} { lappend swapped $entry }
    }
    eco_parasitics

    set undo {}
    foreach entry $swapped {
        lassign $entry cell from input_hold
        if {[eco_pin_slack $cell max {input output}] < $eco_hold_setup_undo
            || [eco_pin_slack $cell min input] < min($eco_hold_target, $input_hold)} {
            lappend undo $entry
        }
    }
    foreach entry $undo {
        lassign $entry cell from
        eco_swap $cell $from
        dict set hold_kept [get_full_name $cell] 1
    }
    if {[llength $undo]} { eco_parasitics }

    set flops 0
    foreach entry $swapped {
        if {$entry ni $undo && [eco_flop [get_property [lindex $entry 0] ref_name]]} { incr flops }
    }
    set slowed [expr {[llength $swapped] - [llength $undo]}]
    incr hold_slowed $slowed
    incr hold_undone [llength $undo]
    utl::info FLW 981 [format "Vt ECO hold round %d: %d paths under %.1f ps (%.1f ps from a port), %d cells a Vt slower (%d launching flops), %d undone" \
        $round [llength $paths] $eco_hold_target [expr {$eco_hold_target + $eco_port_hold_margin}] $slowed $flops [llength $undo]]
}
utl::info FLW 982 "Vt ECO: $hold_slowed swaps to a slower Vt for hold ($hold_undone undone)"
eco_corner_report "after hold repair"

# 5. FASTER VT FOR SLEW
# Only the drivers' own output pins are taken, since a Vt swap does nothing
# for the slew that a long wire adds at its far end. The check runs on this
# session's tighter limit, read from the report's violator lines. A line of
# that table that does not parse stops the ECO.
proc eco_slew_pins {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {![string match *VIOLATED* $line]} { continue }
        if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
            utl::error FLW 993 "Vt ECO: unread slew line: $line"
        }
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_property $pin direction] eq "output"} { dict set pins $name $slew }
    }
    return $pins
}
set slew_target [expr {$eco_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set slew_pins [eco_slew_pins $slew_target]
set slew_faster 0
foreach name [dict keys $slew_pins] {
    set cell [[get_pins $name] instance]
    set ref [get_property $cell ref_name]
    set vt [eco_vt $ref]
    if {$vt ni {R L} || ![dict exists $movable [get_full_name $cell]]} { continue }
    if {$vt eq "L" && [eco_slvt_count] >= $allowed} { continue }
    if {[eco_swap $cell [dict get {R L L SL} $vt]]} { incr slew_faster }
}
eco_parasitics
set slew_after [eco_slew_pins $slew_target]
set_max_transition $eco_slew_limit [current_design]
utl::info FLW 994 [format "Vt ECO: %d driver pins over %.0f ps, %d cells a Vt faster, %d driver pins over it after" \
    [dict size $slew_pins] $slew_target $slew_faster [dict size $slew_after]]
foreach name [dict keys $slew_after] {
    utl::warn FLW 995 "Vt ECO: $name at [dict get $slew_after $name] ps"
}
eco_corner_report "after slew"
eco_report "after"

set slvt_count [eco_slvt_count]
set slvt_pct [expr {100.0 * $slvt_count / $counted}]
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
    utl::error FLW 974 [format "Vt ECO: SLVT share %.1f%% is over the cap of %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}
utl::info FLW 975 [format "Vt ECO: SLVT share %.1f%% (%d of %d cells)" $slvt_pct $slvt_count $counted]

# SWAP LIST
set eco_file [open $::env(ECO_SWAPS) w]
set eco_count 0
foreach entry [concat $eco_first [dict values $::eco_flops]] {
    lassign $entry cell vt
    set ref [get_property $cell ref_name]
    if {[eco_vt $ref] eq $vt} { continue }
    # The database's own name, since STA's full name drops the escapes of
    # brackets that are part of a flop's name.
    puts $eco_file [list [[sta::sta_to_db_inst $cell] getName] $ref]
    incr eco_count
}
close $eco_file
utl::info FLW 976 "Vt ECO: $eco_count swaps written to [file tail $::env(ECO_SWAPS)]"
