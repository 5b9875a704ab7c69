# Run by eco_vt_apply.tcl in a session of its own where ECO_SHIFT_SDC is set,
# after the Vt ECO has chosen its swaps (doc/flow.rst).
set eco_scan_port scan_en
set eco_scan_setup_target 20.0
set eco_scan_hold_target 2.0
set eco_scan_rounds 2

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
source [file join [file dirname [file normalize [info script]]] vt_cells.tcl]

# The Vt ECO's swaps, made with odb as the fill step makes them
set eco_swapped [vt_apply_swaps $::env(ECO_SWAPS)]

# Parasitics first, then the constraints, so that the port budgets count from
# the clock arrivals of the extracted tree, as in sign-off.
proc eco_scan_parasitics {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}
eco_scan_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
utl::info FLW 984 "Scan enable ECO: $eco_swapped Vt ECO swaps applied, shift constraints read"

proc eco_scan_vt {ref} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt]} { return $vt }
    return ""
}

# Cells on the worst path of each scan enable endpoint under a slack, with
# that path's slack. Clock gates, flops, ties and clock cells keep their Vt.
proc eco_scan_paths {delay slack_max args} {
    set paths {}
    foreach end [find_timing_paths -from [get_ports $::eco_scan_port] -path_delay $delay {*}$args \
                     -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max] {
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} { continue }
            set cell [$pin instance]
            set ref [get_property $cell ref_name]
            if {[regexp {^(DFF|SDF|ICG|TIE)} $ref] || [vt_clock_cell $cell]} { continue }
            lappend cells $cell
        }
        lappend paths [list [get_property $end slack] [get_full_name [get_property $end endpoint]] $cells]
    }
    return $paths
}

proc eco_scan_report {label} {
    set setup [lindex [lsort -real -index 0 [eco_scan_paths max 1e30]] 0 0]
    set hold {}
    foreach corner $::env(CORNERS) {
        lappend hold [format "%.1f ps at %s" \
            [lindex [lsort -real -index 0 [eco_scan_paths min 1e30 -scenes $corner]] 0 0] $corner]
    }
    utl::info FLW 985 [format "Scan enable ECO %s: shift setup WNS from %s %.1f ps, hold WNS %s" \
        $label $::eco_scan_port $setup [join $hold ", "]]
}

# SLVT cells among those the cap counts: taps, fill and decap aside
proc eco_scan_counts {} {
    set slvt 0
    set counted 0
    foreach cell [get_cells *] {
        set ref [get_property $cell ref_name]
        if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $ref]} { continue }
        incr counted
        if {[eco_scan_vt $ref] eq "SL"} { incr slvt }
    }
    return [list $slvt $counted]
}

eco_scan_report "before"

# FASTER VT ON FAILING PATHS
# first Vt of each swapped cell, by name
set eco_first [dict create]
lassign [eco_scan_counts] slvt counted
set allowed [expr {int(($::env(SLVT_MAX_PCT) - 0.1) / 100.0 * $counted)}]
for {set round 0} {$round < $eco_scan_rounds} {incr round} {
    set paths [eco_scan_paths max $eco_scan_setup_target]
    set raised 0
    set chosen [dict create]
    foreach path $paths {
        foreach cell [lindex $path 2] { dict set chosen [get_full_name $cell] $cell }
    }
    foreach {name cell} $chosen {
        set ref [get_property $cell ref_name]
        set vt [eco_scan_vt $ref]
        if {$vt ni {R L}} { continue }
        set to [dict get {R L L SL} $vt]
        if {$to eq "SL" && $slvt >= $allowed} { continue }
        set lib_cell [vt_lib_cell [regsub "_ASAP7_75t_${vt}\$" $ref "_ASAP7_75t_${to}"]]
        if {$lib_cell eq ""} { continue }
        if {![dict exists $eco_first $name]} { dict set eco_first $name [list $cell $ref] }
        replace_cell $cell $lib_cell
        if {$to eq "SL"} { incr slvt }
        incr raised
    }
    eco_scan_parasitics
    utl::info FLW 986 "Scan enable ECO round $round: [llength $paths] paths under $eco_scan_setup_target ps, $raised cells a Vt faster"
    if {$raised == 0} { break }
}
eco_scan_report "after the faster Vt"

# HOLD
# Every path is judged at every corner before the first swap back.
set restore [dict create]
foreach corner $::env(CORNERS) {
    foreach path [eco_scan_paths min $eco_scan_hold_target -scenes $corner] {
        foreach cell [lindex $path 2] {
            set name [get_full_name $cell]
            if {[dict exists $eco_first $name]} { dict set restore $name [dict get $eco_first $name] }
        }
    }
}
foreach {name entry} $restore {
    lassign $entry cell ref
    replace_cell $cell [vt_lib_cell $ref]
    dict unset eco_first $name
}
if {[dict size $restore]} { eco_scan_parasitics }
utl::info FLW 987 "Scan enable ECO: [dict size $restore] cells back to their first Vt for hold"
eco_scan_report "after"

set failing [llength [eco_scan_paths max 0.0]]
if {$failing} {
    utl::warn FLW 988 "Scan enable ECO: $failing scan enable endpoints still fail setup in shift"
}
lassign [eco_scan_counts] slvt counted
if {100.0 * $slvt / $counted > $::env(SLVT_MAX_PCT)} {
    utl::error FLW 989 [format "Scan enable ECO: SLVT share %.1f%% is over the cap of %s%%" \
        [expr {100.0 * $slvt / $counted}] $::env(SLVT_MAX_PCT)]
}

# SWAP LIST
set eco_file [open $::env(ECO_SCAN_SWAPS) w]
foreach entry [dict values $eco_first] {
    set cell [lindex $entry 0]
    puts $eco_file [list [[sta::sta_to_db_inst $cell] getName] [get_property $cell ref_name]]
}
close $eco_file
utl::info FLW 992 [format "Scan enable ECO: %d swaps written to %s, SLVT share %.1f%% (%d of %d cells)" \
    [dict size $eco_first] [file tail $::env(ECO_SCAN_SWAPS)] [expr {100.0 * $slvt / $counted}] $slvt $counted]
