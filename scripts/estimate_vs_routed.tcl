# Slack of every endpoint of one mode, on global-route estimates or on extracted wires

source [file join [file dirname [info script]] .. eco setup.tcl]

set mode $::env(COMPARE_MODE)
set label $::env(COMPARE_LABEL)
set folder $::env(COMPARE_OUT)
set sdc constraints/$mode.sdc
file mkdir $folder
read_db $::env(COMPARE_DB)

# flow settings
# The fitted layer values, when given, follow the kit's as the flow sources
# them, so the clock wire model is taken from them as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}
source $platform/setRC.tcl
if { [info exists ::env(COMPARE_WIRE_RC)] } {
  source $::env(COMPARE_WIRE_RC)
}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# parasitics and constraints
# The SDC places the port delays at the register nearest the mean clock
# arrival, which depends on the wires, so the parasitics come first and are
# made again after it for the loads that it sets.
if { [info exists ::env(COMPARE_SPEF)] } {
  read_mode $sdc $::env(COMPARE_SPEF)
} else {
  set ::clock_tree_built 1
  estimate_parasitics -global_routing
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if { [regexp {not found\.|no valid objects} $messages] } {
    puts "FAIL estimate_vs_routed $sdc names objects that the design lacks"
    exit 1
  }
  estimate_parasitics -global_routing
}

# mean clock arrivals
set stream [open $folder/${label}_${mode}_arrivals.txt w]
foreach clock {clk_core clk_cfg} {
  foreach corner $eco_corners {
    puts $stream [format "%s %s %.2f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $stream

# every endpoint of each clock, worst first
foreach corner $eco_corners {
  foreach {check delay} {hold min setup max} {
    report_checks -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
      -format end > $folder/${label}_${mode}_${corner}_${check}.txt
  }
}

puts "estimate_vs_routed: $label, $mode, reports in $folder"
