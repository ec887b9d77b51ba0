set flow_corners {slow typical fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_BUILD)/5_post.odb
design_setup
set reports $::env(FLOW_REPORTS)

# fill and placement
check_placement -verbose
if { ![design_is_routed] } {
  utl::error FLW 70 "The design has unrouted nets."
}

# final views
# Fill, decap and taps carry no logic and stay out of the netlist. The
# physical netlist keeps them, with the supply connections of every cell,
# since those are all that these cells have. Each mode's SDC is written in a
# session of its own with the parasitics loaded, because its port delays
# follow the clock arrival at the registers.
write_db $::env(FLOW_BUILD)/6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(FLOW_BUILD)/6_final.v
write_verilog -include_pwr_gnd $::env(FLOW_BUILD)/6_final_physical.v

# parasitics
# One rule set serves every corner, and each corner reads the file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/6_final.spef

# timing in both modes at every corner
time_routed "Final" $::env(FLOW_BUILD)/6_final.spef 0.0
constraints_on_wires $::env(SDC_FILE) $::env(FLOW_BUILD)/6_final.spef
report_clock_skew
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/6_final_endpoints.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/6_final_hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_design_area
