# Procedures shared by flow/common/vt_recover.tcl, eco_vt.tcl, eco_vt_apply.tcl and
# eco_scan_en.tcl.

# Worst slack at a cell's outputs, setup (check max) or hold (check min)
proc vt_output_slack {cell {check max}} {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_slack [get_property $pin slack_$check]
        if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    return $slack
}

# A cell that drives a clock net: tree buffers and clock gates
proc vt_clock_cell {cell} {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# A swap's twin is taken from the SS library, the slow corner's.
proc vt_lib_cell {name} {
    foreach lib_cell [get_lib_cells */$name] {
        if {[string match *_SS_* [get_full_name $lib_cell]]} { return $lib_cell }
    }
    return [lindex [get_lib_cells */$name] 0]
}

# Swaps the masters of a swap list (one instance and its new master a line,
# by the database's names) with odb, which leaves every wire and patch as
# routed, and returns the count.
proc vt_apply_swaps {path} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            close $file
            utl::error FLW 978 "Vt ECO: cannot swap $name to $master_name ([file tail $path])"
        }
        $inst swapMaster $master
        incr count
    }
    close $file
    return $count
}
