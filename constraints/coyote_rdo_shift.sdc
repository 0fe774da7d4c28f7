# CLOCKS
# Both clock ports carry the one tester clock in test, with aligned edges.
set shift_period 40.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_ctrl -period $shift_period [get_ports clk_ctrl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
# The reset bypass is on in test, so the tester drives every register's clear from the reset pins.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free and timed as an input with the port budget below. The shift cycles and the
# capture cycle at the tester clock are then both timed, and so is the scan enable tree to every
# scan flop and clock gate.

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_ctrl}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports drain*]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" {rst_* ctrl_* scan_* test_mode}]

set_load 0.020 [get_ports {time_gray* link_data*}]
set_load 0.015 [get_ports -filter "direction == output" {ctrl_* scan_*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]
set port_budget [expr {0.25 * $shift_period}]

set core_inputs [get_ports {drain* scan_in* scan_en test_mode}]
set core_outputs [get_ports {time_gray* link_data* scan_out*}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set control_inputs [get_ports -filter "direction == input" ctrl_*]
set control_outputs [get_ports -filter "direction == output" ctrl_*]
set_input_delay {*}$ctrl_outside -max $port_budget $control_inputs
set_input_delay {*}$ctrl_outside -min 0.0 $control_inputs
set_output_delay {*}$ctrl_outside -max $port_budget $control_outputs
set_output_delay {*}$ctrl_outside -min 0.0 $control_outputs

# RESETS
set raw_resets [get_ports {rst_core_n rst_ctrl_n}]

# The tester drives the resets like any other port, within a quarter of the period.
set_input_delay -clock clk_core -max $port_budget [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ctrl -max $port_budget [get_ports rst_ctrl_n]
set_input_delay -clock clk_ctrl -min 0.0 [get_ports rst_ctrl_n]

# Through the bypass the raw resets reach every register's clear. They are asynchronous to the tester clock,
# and the bound leaves the reset tree another quarter of the period after the tester's own.
set_max_delay -ignore_clock_latency [expr {2 * $port_budget}] -from $raw_resets
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from $raw_resets

# RESET ASSERTION
# The tester holds both resets inactive through shift and capture, so the clear arcs to the register outputs carry
# no change in test and stay untimed, as the timer has them by default.
set sta_preset_clear_arcs_enabled 0

# DESIGN RULES
set_max_fanout 8 [current_design]
