set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
# Held low in sign-off's functional mode. The flow leaves it free, so that
# placement and repair see the shift paths at the functional period too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 5 $outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $inputs [get_ports {clk pclk}]]

source /opt/signoff/sdc.tcl

# LINK PORTS
set outside [at_mean_arrival clk]
set link_in [get_ports -filter "direction == input" {grad_* ag_*}]
set link_out [get_ports -filter "direction == output" {grad_* ag_*}]
set_input_delay {*}$outside -max 515 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 470 $link_out
set_output_delay {*}$outside -min 0 $link_out

# STATE PORTS
set state_in [get_ports -filter "direction == input" st_*]
set state_out [get_ports -filter "direction == output" st_*]
set_input_delay {*}$outside -max 375 $state_in
set_input_delay {*}$outside -min 0 $state_in
set_output_delay {*}$outside -max 375 $state_out
set_output_delay {*}$outside -min 0 $state_out

# TEST PORTS
# Scan ports move data only in shift. Here they take a nominal 100 ps
# outside the block, so that a slice's chain crossing the spine to the east
# edge never binds the functional clock.
# The last chain belongs to pclk, as in shift, so that its ports are not
# bounded as a crossing from clk.
set pclk_scan_in [get_ports {scan_in[44]}]
set pclk_scan_out [get_ports {scan_out[44]}]
set scan_in_ports {}
foreach port [get_ports {scan_en scan_in[*]}] {
    if {$port ni $pclk_scan_in} { lappend scan_in_ports $port }
}
set scan_out_ports {}
foreach port [get_ports {scan_out[*]}] {
    if {$port ni $pclk_scan_out} { lappend scan_out_ports $port }
}
set_input_delay {*}$outside -max 100 $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max 100 $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports

set pclk_outside [at_mean_arrival pclk]
set_input_delay {*}$pclk_outside -max 100 $pclk_scan_in
set_input_delay {*}$pclk_outside -min 0 $pclk_scan_in
set_output_delay {*}$pclk_outside -max 100 $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0 $pclk_scan_out

# The flow leaves scan_en free for the hold repair of the shift paths.
# Sign-off's functional mode holds it at 0, and shift.sdc times it into the
# clock gates and the slices' scan_en pins at 10 ns against its 5 ns budget.
# Two of its paths are dropped in the flow only, since sign-off's case
# analysis removes them here. With its setup into clk dropped, repair
# buffers scan_en for fanout, slew and hold alone, and the fill step's scan
# enable ECO times its setup against shift.sdc on the routed database
# (flow/common/eco_scan_en.tcl).
# - Into the SE pins of the pclk registers the crossing bound below keeps the
#   input's reference latency, so after the tree it reads about 600 ps short.
# - Its setup into clk registers, clock gates and slice pins at the 937.5 ps
#   period and the 100 ps port budget read 150 to 270 ps short after the
#   tree, and repair spent itself on them. Hold is still timed.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk]
}

# APB PORTS
set apb_outside [at_mean_arrival pclk]
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# RESETS
# rst_n and presetn are asynchronous at the pins and enter only the reset
# synchronizers, whose release is synchronized inside. The pins get a bound
# of one clk period and no removal (hold) check.
set resets [get_ports {rst_n presetn}]
set_max_delay 937.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# Between clk and pclk only request/acknowledge synchronizers, their qualified
# data and the reset synchronizers cross. Each path is held to one clk period
# so that the data settles before the synchronized qualifier can select it, and
# has no hold check because the two clocks have no fixed phase.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
