set_units -time ps -capacitance fF

# CLOCKS
create_clock -name dsp_clk -period 908 [get_ports dsp_clk]
create_clock -name ahb_clk -period 2500 [get_ports ahb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  # Functional mode never shifts; the shift mode times the chains
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports fec_*]

source /opt/signoff/sdc.tcl

# DSP_CLK: EQUALIZER
set dsp_outside [at_mean_arrival dsp_clk]
set equalizer_inputs [get_ports {eq_valid eq_sample* eq_dfe*}]
set_input_delay {*}$dsp_outside -max 400 $equalizer_inputs
set_input_delay {*}$dsp_outside -min 0 $equalizer_inputs

# DSP_CLK: FEC
set phase_inputs [get_ports {cw_lock cw_beat* cw_offset*}]
set_input_delay {*}$dsp_outside -max 450 $phase_inputs
set_input_delay {*}$dsp_outside -min 0 $phase_inputs
set_output_delay {*}$dsp_outside -max 450 [get_ports fec_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports fec_*]

# DSP_CLK: SCAN CHAINS
# Chains 0 to 35 are in the dsp domain, 36 in the AHB domain
set dsp_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend dsp_chains $chain
}
set dsp_scan_in [get_ports [lmap chain $dsp_chains { string cat "scan_in\[" $chain "\]" }]]
set dsp_scan_out [get_ports [lmap chain $dsp_chains { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$dsp_outside -max 363.2 $dsp_scan_in
set_input_delay {*}$dsp_outside -min 0 $dsp_scan_in
set_output_delay {*}$dsp_outside -max 363.2 $dsp_scan_out
set_output_delay {*}$dsp_outside -min 0 $dsp_scan_out
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  # Timing views time scan_en as data, so that they carry its arcs for the shift mode
  set_input_delay {*}$dsp_outside -max 400 [get_ports scan_en]
  set_input_delay {*}$dsp_outside -min 0 [get_ports scan_en]
}

# AHB_CLK: AHB-LITE
set ahb_outside [at_mean_arrival ahb_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$ahb_outside -max 1250 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1250 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# AHB_CLK: SCAN CHAIN
set_input_delay {*}$ahb_outside -max 1000 [get_ports {scan_in[36]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$ahb_outside -max 1000 [get_ports {scan_out[36]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[36]}]

# RESETS
# Both resets assert with no clock and release through their synchronizers.
# The path into the synchronizer flops is held to one dsp_clk period.
set reset_ports [get_ports {dsp_rst_n ahb_rst_n}]
set reset_stages [get_pins {u_dsp_reset_sync.stages*/RESETN u_ahb_reset_sync.stages*/RESETN}]
set_max_delay 908 -ignore_clock_latency -from $reset_ports -to $reset_stages
# Asynchronous reset assertion has no hold relation to either clock
set_false_path -hold -from $reset_ports -to $reset_stages

# CROSSINGS: SYNCHRONIZED LEVELS
# Request, acknowledge and ready levels enter a two-flop synchronizer; the
# path into its first stage is bounded to one dsp_clk period
set first_stages [get_pins {u_control.*_sync.meta*/D}]
set_max_delay 908 -ignore_clock_latency -to $first_stages
# The first synchronizer stage may go metastable, so hold there has no meaning
set_false_path -hold -to $first_stages

# CROSSINGS: HELD BUSES
# The commit copy is stable while the configuration request is high, and
# the dsp side takes it only after the synchronized request rises
set commit_copy [get_cells {u_control.u_cfg_regs.commit_copy*}]
set_max_delay 908 -ignore_clock_latency -from $commit_copy -to [get_cells {u_control.u_cfg_load.cfg_word*}]
# Held under the synchronized request, so the commit copy has no hold relation
set_false_path -hold -from $commit_copy -to [get_cells {u_control.u_cfg_load.cfg_word*}]

# The read address is stable while the read request is high, and the dsp
# side takes it only after the synchronized request rises
set read_address [get_cells {u_control.u_read_ahb.read_address*}]
set_max_delay 908 -ignore_clock_latency -from $read_address -to [get_cells {u_control.u_read_dsp.address*}]
# Held under the synchronized request, so the read address has no hold relation
set_false_path -hold -from $read_address -to [get_cells {u_control.u_read_dsp.address*}]

# The read word is stable while the acknowledge is high, and the AHB side
# takes it only after the synchronized acknowledge rises
set read_word [get_cells {u_control.u_read_dsp.read_word*}]
set word_takers [get_cells {u_control.u_read_ahb.read_data* u_control.u_read_ahb.hist_copy*}]
set_max_delay 908 -ignore_clock_latency -from $read_word -to $word_takers
# Held under the synchronized acknowledge, so the read word has no hold relation
set_false_path -hold -from $read_word -to $word_takers
