set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# SPINE AND COLUMNS
# Slice s stands in column s mod 4. A column spans its slices' x range.
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "osu_slice"} continue
    set box [$inst getBBox]
    regexp {(\d+)$} [$inst getName] -> slice
    set column [expr {$slice % 4}]
    set column_low($column) [$box xMin]
    set column_high($column) [$box xMax]
    if {[$inst getOrient] eq "R0"} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
set spine_span "[um $spine_low]-[um $spine_high]"

# PORT GROUPS
# A data bit goes above or below the column of the slice that holds its
# element: flit bit b carries element b/16, state bit b element b/64, and
# element e lives in slice e mod 8. Valid, ready, credit, active and offset
# ports go to the middle of their edge, beside the spine's central units.
set middle_margin [expr {round(20.0 * $dbu)}]
foreach edge {top bottom} {
    for {set column 0} {$column < 4} {incr column} { set data($edge,$column) {} }
    set control($edge) {}
}
set west {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(grad_data|ag_data)\[(\d+)\]$} $name -> bus bit]} {
        lappend data(top,[expr {($bit / 16) % 8 % 4}]) $name
        continue
    }
    if {[regexp {^(st_in_data|st_out_data)\[(\d+)\]$} $name -> bus bit]} {
        lappend data(bottom,[expr {($bit / 64) % 8 % 4}]) $name
        continue
    }
    switch -glob -- $name {
        clk - st_out_ready - st_in_valid {}
        VDD - VSS {}
        grad_* - ag_* { lappend control(top) $name }
        st_* { lappend control(bottom) $name }
        apb_* - pclk - presetn - rst_n { lappend west $name }
        scan_* { lappend east $name }
        default { error "pins: port $name belongs to no edge" }
    }
}

# CLOCK PIN
# clk sits on the south edge in the middle of the west strip, where the
# chip's clock spine ends. The trunk rises from it on M7.
set middle [expr {($column_low(0) - [$die xMin]) / 2}]
set x [$die xMin]
foreach track [[$block findTrackGrid [[$block getTech] findLayer M7]] getGridX] {
    if {abs($track - $middle) < abs($x - $middle)} { set x $track }
}
place_pin -pin_name clk -layer M7 -location [list [um $x] 0] -pin_size {0.032 0.5} -force_to_die_boundary

# STATE HANDSHAKE PINS
# st_out_ready feeds the advance and show select copies along the whole
# spine in the cycle it arrives, and st_in_valid the window's entry
# enables, each with a 375 ps budget. Left to the pin placer they sat over
# the south row's slices, and each port buffer then drove one unbuffered
# wire over the row into the spine (st_out_ready 154 um with 213 ps of slew
# at SS, st_in_valid 136.5 ps of wire after routing). They sit in the
# middle channel, 2 um either side of its centre line, so that their nets
# rise through the channel, where repair can buffer them.
set middle [expr {($column_high(1) + $column_low(2)) / 2}]
foreach {name offset} {st_out_ready 2.0 st_in_valid -2.0} {
    set goal [expr {$middle + round($offset * $dbu)}]
    set x [$die xMin]
    foreach track [[$block findTrackGrid [[$block getTech] findLayer M7]] getGridX] {
        if {abs($track - $goal) < abs($x - $goal)} { set x $track }
    }
    place_pin -pin_name $name -layer M7 -location [list [um $x] 0] -pin_size {0.032 0.5} -force_to_die_boundary
}

# EDGES
# Flit ports on the north edge and state ports on the south edge cross the
# slices on M7. The inner columns give up 20 um beside the middle channel to
# the control ports. APB and scan ports enter the spine from the sides.
set inner_low [expr {$column_high(1) - $middle_margin}]
set inner_high [expr {$column_low(2) + $middle_margin}]
foreach edge {top bottom} {
    for {set column 0} {$column < 4} {incr column} {
        set low $column_low($column)
        set high $column_high($column)
        if {$column == 1} { set high $inner_low }
        if {$column == 2} { set low $inner_high }
        set_io_pin_constraint -pin_names $data($edge,$column) -region $edge:[um $low]-[um $high]
    }
    set_io_pin_constraint -pin_names $control($edge) -region $edge:[um $inner_low]-[um $inner_high]
}
set_io_pin_constraint -pin_names $west -region left:$spine_span
set_io_pin_constraint -pin_names $east -region right:$spine_span
puts [format "pins: %d north and %d south data pins by column, %d + %d control pins in the middle, %d west, %d east, spine %s um" \
    [expr {[llength $data(top,0)] + [llength $data(top,1)] + [llength $data(top,2)] + [llength $data(top,3)]}] \
    [expr {[llength $data(bottom,0)] + [llength $data(bottom,1)] + [llength $data(bottom,2)] + [llength $data(bottom,3)]}] \
    [llength $control(top)] [llength $control(bottom)] [llength $west] [llength $east] $spine_span]
