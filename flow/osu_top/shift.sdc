set_cmd_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
# Shift holds SE of every scan flop at 1, so that each flop takes SI. The
# case is put on those pins and not on scan_en, because OpenSTA with the
# kit's Liberty passes no clock edge through a clock gate whose SE is held,
# and the gated registers would go untimed. scan_en stays free and is timed
# against its port budget below into the gates' SE pins and into the slices'
# scan_en pins, whose timing views carry its setup and hold to clk and no
# clock gate. The synthesized netlist has no scan flop yet (they are swapped
# in after the floorplan), so there the list is empty and no case is set.
if {[llength $scan_enables] > 0} {
    set_case_analysis 1 $scan_enables
}

# PORT DRIVERS AND LOADS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 5 $outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $inputs [get_ports {clk pclk}]]

source /opt/signoff/sdc.tcl

# CLK DOMAIN PORTS
# Shift runs at 100 MHz, and every port gets half the period. The last scan
# chain and the APB ports belong to pclk, the rest to clk.
set pclk_in [get_ports [list apb_* {scan_in[44]}] -filter "direction == input"]
set pclk_out [get_ports [list apb_* {scan_out[44]}] -filter "direction == output"]
set resets [get_ports {rst_n presetn}]
set clk_in {}
foreach port [get_ports * -filter "direction == input"] {
    if {$port ni [concat $pclk_in $resets [get_ports {clk pclk}]]} { lappend clk_in $port }
}
set clk_out {}
foreach port $outputs {
    if {$port ni $pclk_out} { lappend clk_out $port }
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 $clk_in
set_input_delay {*}$outside -min 0 $clk_in
set_output_delay {*}$outside -max 5000 $clk_out
set_output_delay {*}$outside -min 0 $clk_out

# PCLK DOMAIN PORTS
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 $pclk_in
set_input_delay {*}$apb_outside -min 0 $pclk_in
set_output_delay {*}$apb_outside -max 5000 $pclk_out
set_output_delay {*}$apb_outside -min 0 $pclk_out

# RESETS
# rst_n and presetn stay asynchronous in shift. They keep the functional
# bound of one clk period from the pin and no removal (hold) check.
set_max_delay 937.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# Chains keep to one domain, so no shift path crosses. The capture paths
# between clk and pclk are bounded as in the functional mode, because the
# tester gives the two clocks no fixed phase either.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# CLOCKED REGISTERS
# A register without a clock edge would drop out of the shift checks and of
# the mean arrival that the port budgets count from, so reading stops on one.
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {!([get_property $pin arrival_max_rise] > -1e30)} { incr unclocked }
}
if {$unclocked} {
    error "shift: $unclocked registers have no clock edge"
}
