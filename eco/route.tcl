# Routing round of the hold ECO
source [file join [file dirname [info script]] setup.tcl]

set out $::env(ECO_BUILD)
set reports $out/reports
read_db $out/1_placed.odb
design_setup
set block [ord::get_db_block]

# DRT-1231 names a pin without an access point, most often on a net that a
# neighbouring edit disturbed. Such a net is routed again from its guides.
foreach name [split [string trim $::env(ECO_RIPUP_PINS)] "\n"] {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
  if { $inst == "NULL" } {
    utl::error FLW 130 "No cell for pin $name."
  }
  set net [[$inst findITerm [string range $name [expr { $slash + 1 }] end]] getNet]
  utl::info FLW 131 "Net [$net getName] of pin $name is routed again."
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# fill and decap, as in the flow's route stage
set fill_masters {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route \
  -output_drc $reports/route_drc.rpt \
  -verbose 1

# A round that leaves a marker or an open net fails.
if { ![design_is_routed] } {
  utl::error FLW 132 "The design has unrouted nets after the routing round."
}
set markers 0
if { [file exists $reports/route_drc.rpt] } {
  set file [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if { $markers != 0 } {
  utl::error FLW 133 "The routing round left $markers markers ($reports/route_drc.rpt)."
}
utl::info FLW 134 "The routing round left no markers."
write_db $out/2_routed.odb
