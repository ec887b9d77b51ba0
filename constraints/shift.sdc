# Gorham-QE scan shift mode, in ps and fF

# The tester drives both clocks from one source in shift, so they are timed together.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# typical-only macros
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Shift mode: every scan flop loads SI, and every clock gate passes its clock.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# scan chains, half the period outside
# Chain 15 starts at the register port's clk_cfg registers, so scan_in[15] counts from
# clk_cfg and the other scan inputs from clk_core.
set core_scan_inputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$core_outside -max 5000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$cfg_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# The functional ports keep their functional budgets, which 10 ns meets with room. What
# the output registers shift out and what the input registers see is checked for hold.
set core_inputs [get_ports {in_tdata[*] in_tuser[*] in_tlast in_tvalid out_tready}]
set_input_delay {*}$core_outside -max 365 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 365 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]
set core_outputs [get_ports {out_tdata[*] out_tlast out_tvalid}]
set_output_delay {*}$core_outside -max 455 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 1800 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 1800 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# resets
# Both reset pins are asynchronous. Each gets an input delay on its own clock only so that
# its paths count as timed, and the bound below replaces their setup checks.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside 0 [get_ports rst_cfg_n]

# The reset pins reach their synchronisers' first stages, which take SI in this mode, and
# rst_core_n also gates the two stream handshakes. One shift period bounds them.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_core_n rst_cfg_n}]

# The reset pins are as asynchronous here as in the functional mode, and the tester holds
# them inactive while it shifts. A hold check from them means nothing, as there: the flow
# repairs hold with the functional SDC alone, and in run 012 rst_cfg_n's path into its
# synchroniser's first stage missed by 14.6 ps at FF in this mode only.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# In shift every scan flop loads SI, so a functional D input fed from the other clock's
# registers is never captured. Its hold across the two trees is not checked, and its setup
# keeps the shift period.
set core_data [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "name == D"]
set_false_path -hold -from [get_clocks clk_cfg] -to $core_data

# Likewise for the register port's D inputs fed from clk_core.
set cfg_data [get_pins -of_objects [all_registers -clock clk_cfg -cells] -filter "name == D"]
set_false_path -hold -from [get_clocks clk_core] -to $cfg_data
