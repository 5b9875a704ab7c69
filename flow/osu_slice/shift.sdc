set_cmd_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM library has a typical corner only, so its arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# SCAN ENABLE
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
# Shift holds SE of every scan flop at 1, so that each takes SI. The case is
# put on the flops' pins and not on scan_en, because OpenSTA with the kit's
# Liberty passes no clock edge through a clock gate whose SE is held, and the
# gated registers would go untimed. scan_en stays free and is timed into the
# gates' SE pins against its port budget below.
set_case_analysis 1 $scan_enables

# PORT DRIVERS AND LOADS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 10 $outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $inputs [get_ports clk]]

# TEST PORTS
# Shift runs at 100 MHz, and the top gives every port half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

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
