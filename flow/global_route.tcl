source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_BUILD)/4_cts.odb
design_setup
set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# routing layers
# Signals use M2 to M7 and clocks M5 to M7. M2 and M3 lose a share of their
# tracks to the cells' pin access.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.2

# global route
pin_access
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/5_1_congestion.rpt \
  -verbose

# timing on the routes
# The SDC is read again on these wires, so that the port delays count from
# the register that they put nearest the mean clock arrival (flow/cts.tcl).
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# repair on route parasitics
# The enable's case is lifted as in the tree stage, so that the shift paths
# keep their hold repair.
# Slew is repaired to 25% under the limit, because routed wires to the
# scattered clock-gate clones came out up to 18% slower than these estimates.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The global router must be in its incremental mode before the port delay
# cells are made, or legalising them stops it on nets it does not know
# (signal 11 in addDirtyNet).
source [file join [file dirname [info script]] port_hold.tcl]
global_route -start_incremental
repair_port_hold 20 port_hold_grt
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt
global_connect
check_placement -verbose

# timing at both corners
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/5_1_grt_endpoints.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/5_1_grt_hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt
report_design_area

write_db $::env(FLOW_BUILD)/5_1_grt.odb
