# Worst setup and hold endpoints of a database at every corner in both modes,
# on its extracted wires (ENDPOINT_SPEF) or on global-route estimates

source [file join [file dirname [info script]] .. eco setup.tcl]
source [file join [file dirname [info script]] .. eco timing.tcl]

set database $::env(CHECK_DB)
set folder $::env(ENDPOINT_REPORTS)
read_db $database
design_setup

# parasitics
# With no SPEF the wires are estimated from the global routes that the
# database keeps, as the flow's global-route stage estimates them.
if { [info exists ::env(ENDPOINT_SPEF)] } {
  set spef $::env(ENDPOINT_SPEF)
  set source "SPEF $spef"
} else {
  set spef ""
  set source "global-route estimates"
}

set failed 0
foreach mode {func shift} {
  if { $spef != "" } {
    read_mode constraints/$mode.sdc $spef
  } else {
    set ::clock_tree_built 1
    estimate_parasitics -global_routing
    read_sdc constraints/$mode.sdc
    estimate_parasitics -global_routing
  }
  if { [catch { report_mode $database $mode $folder } result] } {
    puts "FAIL hold_endpoints $mode not evaluated: $result"
    set failed 1
  }

  # endpoints named in ENDPOINT_LIST (one pin a line), for a comparison of
  # the same paths on other parasitics
  if { [info exists ::env(ENDPOINT_LIST)] } {
    set file [open $::env(ENDPOINT_LIST)]
    set names [split [string trim [read $file]] "\n"]
    close $file
    foreach corner $eco_corners {
      set report [open $folder/${mode}_${corner}_listed_hold_endpoints.txt w]
      foreach name $names {
        set pin [get_pins -quiet $name]
        if { $pin == "" } {
          puts "FAIL hold_endpoints no pin $name"
          set failed 1
          continue
        }
        sta::redirect_string_begin
        report_checks -path_delay min -corner $corner -to $pin -format end
        puts -nonewline $report [sta::redirect_string_end]
      }
      close $report
    }
  }
}
puts "hold_endpoints: $database on $source, reports in $folder"
if { $failed } {
  exit 1
}
