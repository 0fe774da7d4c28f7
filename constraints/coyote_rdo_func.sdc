# CLOCKS
set core_period 8.51
set ctrl_period 17.02

# clk_ctrl is clk_core divided by two in the chip, with rising edges aligned, so paths between them are timed as ordinary paths.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ctrl -period $ctrl_period [get_ports clk_ctrl]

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

# OPERATING MODE
# Scan shift is off in operation. The scan multiplexers then take their data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is off in operation, and each domain is cleared only by its own synchronized reset.
set_case_analysis 0 [get_ports test_mode]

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

# matrix side
set_input_delay {*}$core_outside -max 3.0 [get_ports drain*]
set_input_delay {*}$core_outside -min 0.0 [get_ports drain*]
set_output_delay {*}$core_outside -max 3.0 [get_ports time_gray*]
set_output_delay {*}$core_outside -min 0.0 [get_ports time_gray*]

# links
set_output_delay {*}$core_outside -max 3.4 [get_ports link_data*]
set_output_delay {*}$core_outside -min 0.0 [get_ports link_data*]

# control port
set control_inputs [get_ports -filter "direction == input" ctrl_*]
set control_outputs [get_ports -filter "direction == output" ctrl_*]
set_input_delay {*}$ctrl_outside -max 8.5 $control_inputs
set_input_delay {*}$ctrl_outside -min 0.0 $control_inputs
set_output_delay {*}$ctrl_outside -max 8.5 $control_outputs
set_output_delay {*}$ctrl_outside -min 0.0 $control_outputs

# scan ports
set scan_budget [expr {0.25 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# RESETS
set raw_resets [get_ports {rst_core_n rst_ctrl_n}]

# A zero input delay gives the first synchronizer stages a clock, so that the timer counts them as constrained.
# Their bound is the set_max_delay below.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ctrl 0.0 [get_ports rst_ctrl_n]
# The raw resets are asynchronous and reach only the first stages of the reset_sync chains. A bound of half a
# core cycle keeps those stages near the pin, and the three voted chains of a domain see a change close together.
set_max_delay -ignore_clock_latency 4.0 -from $raw_resets
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from $raw_resets

# RESET ASSERTION
# The clear arcs to the register outputs are timed, so that a change that a reset's assertion makes at a register
# read by the other domain or by an SRAM pin is timed from the synchronizer like data.
set sta_preset_clear_arcs_enabled 1

# Registers with a reset, by domain. A register without one has its clear tied high.
set tied_clears [dict create]
foreach pin [get_pins -quiet -filter "lib_pin_name == RESET_B" -of_objects \
        [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_tiehi" *] -filter "direction == output"]]] {
    dict set tied_clears [get_full_name $pin] 1
}
foreach domain {core ctrl} {
    set clears($domain) [list]
    foreach pin [get_pins -filter "lib_pin_name == RESET_B" -of_objects [all_registers -clock clk_$domain]] {
        if {![dict exists $tied_clears [get_full_name $pin]]} {
            lappend clears($domain) $pin
        }
    }
    set captures($domain) [get_pins -filter "direction == input && lib_pin_name != RESET_B && lib_pin_name != CLK" \
        -of_objects [get_cells -of_objects $clears($domain)]]
}

# A register cleared by its own domain's reset is held from the edge at which the reset asserts until it ends, at
# least 10 clk_core cycles later, so it never captures what the assertion changes at the registers of that domain.
set_false_path -from [get_cells u_core_reset/chain_*] -through $clears(core) -to $captures(core)
# The same holds for the control domain's registers and its own reset.
set_false_path -from [get_cells u_ctrl_reset/chain_*] -through $clears(ctrl) -to $captures(ctrl)

# DESIGN RULES
set_max_fanout 8 [current_design]
