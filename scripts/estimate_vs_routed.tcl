# Worst endpoints of one mode on global-route estimates, or listed endpoints on extracted wires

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

# worst 20 endpoints of each clock
foreach corner $eco_corners {
  foreach {check delay} {hold min setup max} {
    report_checks -path_delay $delay -corner $corner -group_path_count 20 -endpoint_path_count 1 \
      -format end > $folder/${label}_${mode}_${corner}_${check}.txt
  }
}

# listed endpoints, one pin a line
set failed 0
if { [info exists ::env(COMPARE_LIST)] } {
  set file [open $::env(COMPARE_LIST)]
  set names [lsort -unique [split [string trim [read $file]] "\n"]]
  close $file
  foreach corner $eco_corners {
    foreach {check delay} {hold min setup max} {
      set stream [open $folder/${label}_${mode}_${corner}_${check}_listed.txt w]
      foreach name $names {
        set pin [get_pins -quiet $name]
        if { $pin == "" } {
          set pin [get_ports -quiet $name]
        }
        if { $pin == "" } {
          puts "FAIL estimate_vs_routed no pin or port $name"
          set failed 1
          continue
        }
        sta::redirect_string_begin
        report_checks -path_delay $delay -corner $corner -to $pin -format end
        puts -nonewline $stream [sta::redirect_string_end]
      }
      close $stream
    }
  }
}

puts "estimate_vs_routed: $label, $mode, reports in $folder"
if { $failed } {
  exit 1
}
