# Worst setup and hold endpoints of a database at every corner in both modes,
# on its extracted wires (ENDPOINT_SPEF) or on global-route estimates

source [file join [file dirname [info script]] .. eco setup.tcl]
source [file join [file dirname [info script]] .. eco timing.tcl]

set database $::env(CHECK_DB)
set folder $::env(ENDPOINT_REPORTS)
read_db $database

# parasitics
# With no SPEF the wires are estimated from the database's global routes, as
# the flow's global-route stage estimates them.
if { [info exists ::env(ENDPOINT_SPEF)] } {
  set spef $::env(ENDPOINT_SPEF)
  set source "SPEF $spef"
} else {
  global_route -start_incremental
  global_route -end_incremental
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
}
puts "hold_endpoints: $database on $source, reports in $folder"
if { $failed } {
  exit 1
}
