set_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl

# DSP_CLK
create_clock -name dsp_clk -period 908 [get_ports dsp_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# TEST MODE
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  # Timing views time scan_en as data, so that they carry its arcs for the top's shift mode.
  set_input_delay {*}[at_mean_arrival dsp_clk] -max 400 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival dsp_clk] -min 0 [get_ports scan_en]
} else {
  # Scan shift is off in functional mode. The shift mode times the chains.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT BUDGETS
# Counted from the mean clock arrival at the registers once the tree is built. The earliest
# inputs count on the top's spine registers: in the top's flat timing at FF (run top-route-1 with
# the tile of tile-route-1) they arrive at least 20.9 ps (win_*), 50.1 ps (cfg_*) and 110 ps
# (dsp_rst_n) after that mean, so the tile takes 15 and 40 ps, and the top's sign-off holds
# these pins through the tile's view.
set outside [at_mean_arrival dsp_clk]

# WINDOW INPUTS
set_input_delay {*}$outside -max 400 [get_ports win_*]
set_input_delay {*}$outside -min 15 [get_ports win_*]

# LEVEL INPUTS
set_input_delay {*}$outside -max 400 [get_ports cfg_*]
set_input_delay {*}$outside -min 40 [get_ports cfg_*]

# RESET
set_input_delay {*}$outside -max 400 [get_ports dsp_rst_n]
set_input_delay {*}$outside -min 40 [get_ports dsp_rst_n]

# RESULT OUTPUTS
set_output_delay {*}$outside -max 500 [get_ports det_*]
set_output_delay {*}$outside -min 0 [get_ports det_*]

# SCAN CHAINS
set_input_delay {*}$outside -max 363.2 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 363.2 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
