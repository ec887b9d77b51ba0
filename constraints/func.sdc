# Gorham-QE functional mode, in ps and fF

# core clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# register port clock
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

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

# Scan shift is off in this mode: the flops load D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# ingress stream
set ingress_inputs [get_ports {in_tdata[*] in_tuser[*] in_tlast in_tvalid}]
set_input_delay {*}$core_outside -max 365 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs

# The router samples in_tready in the cycle it leaves, so it gets the router's own 365 ps.
set_output_delay {*}$core_outside -max 365 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]

# egress stream
set egress_outputs [get_ports {out_tdata[*] out_tlast out_tvalid}]
set_output_delay {*}$core_outside -max 455 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# The aggregation unit drives out_tready from its side of the 455 ps budget, and the egress
# registers use it in the cycle it arrives.
set_input_delay {*}$core_outside -max 455 [get_ports out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports out_tready]

# register port, 45% of 4000 ps
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 1800 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 1800 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# The scan ports carry nothing while scan_en is 0. They get the egress budget so that the
# first and last flop of every chain stay timed. Chains 0 to 14 start at clk_core registers.
# Chain 15 starts at the register port's clk_cfg registers and reaches the core's after its
# lockup latch, so scan_in[15] counts from clk_cfg.
set core_scan_inputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$core_outside -max 455 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$cfg_outside -max 455 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# Both reset pins are asynchronous. Each gets an input delay on its own clock only so that
# its paths count as timed, and the bounds below replace their setup checks. The delay
# counts from the clock's source, not from the mean arrival, because the bounds ignore
# clock latency and would otherwise carry the mean latency as delay. Hold is not checked
# from them, as below.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]

# rst_core_n reaches the first stage of its two-flop synchroniser, and it also drops
# in_tready and out_tvalid in the cycle it falls. One core period bounds both.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_core_n]

# rst_cfg_n reaches only the first stage of its synchroniser, within one port clock period.
set_max_delay -ignore_clock_latency 4000 -from [get_ports rst_cfg_n]

# The chip's reset sources are asynchronous to both clocks (active low, asserted at any
# time), so the input delays above fix no launch time and a hold check from a reset pin
# means nothing; the bounds above stay. At a register, each reset pin reaches only its
# synchroniser's first stage. At a port, rst_core_n only forces in_tready and out_tvalid
# low: each rises only from its own register, which the synchronised reset holds at 0
# until two clk_core edges after the release, so no clk_core edge samples a handshake
# that the reset pin itself raised. The bench checks this after every release of
# rst_core_n ('within two clk_core edges of a rst_core_n release').
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Paths from clk_cfg to clk_core end on a synchroniser's first stage, or on a register that
# takes request fields or staged slots, held stable during a four-phase request, and is
# enabled only after the request level has passed two core flops. One core period bounds them.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Paths from clk_core to clk_cfg end on a synchroniser's first stage, or on a register that
# takes completion and read data held until the acknowledge level has passed two register
# port flops. One core period bounds them too.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# The clocks are asynchronous, so hold into clk_core means nothing. The bound above stays.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Likewise, hold into clk_cfg means nothing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
