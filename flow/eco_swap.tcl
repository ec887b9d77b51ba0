# Threshold swaps of the ECO stage, applied to the routed database
# flow/eco.tcl finds the swaps with the global router's incremental mode on,
# which strips the swapped cells' nets of their wires. This session applies
# the same swaps to the routed database with the router off, so every wire
# stays, since a cell and its threshold twins share one layout.
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_BUILD)/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set file [open $::env(ECO_SWAPS)]
set count 0
while { [gets $file line] >= 0 } {
  lassign $line name master
  set inst [$block findInst $name]
  set new [$db findMaster $master]
  if { $inst == "NULL" || $new == "NULL" } {
    utl::error FLW 80 "No cell $name or master $master."
  }
  $inst swapMaster $new
  incr count
}
close $file
set bare 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] == "NULL" } {
    incr bare
  }
}
if { $bare > 0 } {
  utl::error FLW 81 "$bare nets have no wires after the swaps."
}
utl::info FLW 82 "$count threshold swaps applied; every net keeps its wires."
write_db $::env(FLOW_BUILD)/5_eco.odb
