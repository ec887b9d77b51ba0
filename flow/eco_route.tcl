# Routing round of the ECO stage, from the routed database
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_BUILD)/5_route.odb
design_setup
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal M2-M7 -clock M5-M7
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_route.spef
}
# The SDC is read again on the extracted wires, so that the port delays count
# from the register that they put nearest the mean clock arrival, as at
# sign-off. The parasitics follow once more for the loads that it sets.
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_route.spef
}
if { ![info exists ::env(ECO_RIPUP_PINS)] } {
  set ::env(ECO_RIPUP_PINS) ""
}
set setup_margin 5
set hold_margin 5

# threshold swaps
# flow/eco.tcl has listed the threshold swaps for slew and setup. A cell and
# its twins share one layout, so they are applied before the edit and their
# nets keep their wires.
unset_case_analysis [get_ports scan_en]
set file [open $::env(ECO_SWAPS)]
while { [gets $file line] >= 0 } {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
close $file
set setup_slack [worst_slack -max]

# cells before the edit
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The global router follows every edit from here.
global_route -start_incremental

# hold on paths from input ports
source [file join [file dirname [info script]] port_hold.tcl]
repair_port_hold $hold_margin port_hold_eco

# repair
# Fill and decap make way for new cells. Cells that were already placed
# stay where they are, so that only new and resized cells move.
remove_fillers
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
unset_case_analysis [get_ports scan_en]

unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
if { $setup_slack < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before $inst] && [$inst getPlacementStatus] == "PLACED"
       && [lindex [dict get $before $inst] 1] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of the touched nets
# Every net on a new, moved or resized cell loses its wires, and the
# incremental global route gives it new guides. So does the net of each pin
# on which an earlier round found no access point.
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set state [list [$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $inst] && [dict get $before $inst] == $state } {
    continue
  }
  lappend changed $inst
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched $net 1
    }
  }
}

# scan enable nets
# The SE pin of a scan flop is one M2 strap across the cell, with its access
# points at either end. A net routed earlier that the router takes up again
# in a region whose edge cuts such a strap between those points stops it on
# DRT-1231, as happened at SE pins of flops that no edit had touched. Every
# net on a scan flop's SE pin is therefore routed again from new guides.
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm SE] getNet]
    if { $net != "NULL" } {
      dict set touched $net 1
    }
  }
}
foreach name [split [string trim $::env(ECO_RIPUP_PINS)] "\n"] {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
  if { $inst == "NULL" } {
    utl::error FLW 72 "No cell for pin $name."
  }
  dict set touched [[$inst findITerm [string range $name [expr { $slash + 1 }] end]] getNet] 1
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 62 "[dict size $touched] nets are routed again."
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
set_case_analysis 0 [get_ports scan_en]

# decap, filler and route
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
  -output_drc $reports/5_eco_drc.rpt \
  -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 63 "The design has unrouted nets after the ECO."
}

write_db $::env(FLOW_BUILD)/5_eco.odb
