# Extraction, timing and views of the hold ECO
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set out $::env(ECO_BUILD)
set reports $out/reports
read_db $out/2_routed.odb
design_setup

check_placement -verbose
if { ![design_is_routed] } {
  utl::error FLW 140 "The design has unrouted nets."
}

# views
# As in the flow's final stage, fill, decap and taps stay out of the netlist.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_physical.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef

# timing in both modes at every corner
# The target is 6 ps of hold at sign-off. On the ECO's database this timing
# read 0.8 ps more hold than sign-off at TT, where sign-off extracts with its
# own typical rules, and within 0.05 ps of it at SS and FF, so the check keeps
# 1 ps above the target.
set margin 7.0
set misses 0
foreach mode {func shift} {
  read_mode constraints/$mode.sdc $out/6_final.spef
  set figures [report_mode "After the ECO" $mode $reports/final]
  dict for {corner slacks} $figures {
    lassign $slacks setup hold
    if { $setup < 0 } {
      utl::warn FLW 141 [format "%s %s: setup %.2f ps is under 0." $mode $corner $setup]
      incr misses
    }
    if { $hold < $margin } {
      utl::warn FLW 142 [format "%s %s: hold %.2f ps is under the margin of %.1f ps." $mode $corner $hold $margin]
      incr misses
    }
  }
  if { $mode == "func" } {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final/electrical.txt
  }
}
if { $misses != 0 } {
  utl::error FLW 143 "$misses corner and mode figures miss the ECO's margins."
}
utl::info FLW 144 [format "Every corner and mode meets setup and holds %.1f ps of hold margin." $margin]
