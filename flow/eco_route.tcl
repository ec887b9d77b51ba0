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
# rst_core_n drops in_tready and out_tvalid through a gate that their
# registers share. repair_timing puts hold delay at the output, where the
# registers' setup has no room for it, so the port's own branch into that
# gate gets the delay cells here, about 10 ps each at the fast corner. The
# branch is the last pin of the path whose fan-in holds no register. The
# paths are read first, on the extracted wires, and edited after.
set branches {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
  -group_path_count 100 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if { ![$start is_top_level_port] } {
    continue
  }
  set branch ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] || [get_property $pin direction] != "input" } {
      continue
    }
    set from_ports 1
    foreach source [get_fanin -to $pin -startpoints_only -flat] {
      if { ![$source is_top_level_port] } {
        set from_ports 0
      }
    }
    if { $from_ports } {
      set branch $pin
    }
  }
  if { $branch != "" } {
    set count [expr { int(ceil(($hold_margin - [get_property $path slack]) / 10.0)) }]
    lappend branches [list [sta::sta_to_db_pin $branch] $count [get_full_name $branch] [get_full_name $start]]
  }
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delay_cells 0
foreach entry $branches {
  lassign $entry load count branch start
  set location [[$load getInst] getLocation]
  for { set index 0 } { $index < $count } { incr index } {
    set net [$load getNet]
    set name port_hold_[incr delay_cells]
    set cell [odb::dbInst_create $block $delay_master $name]
    set fresh [odb::dbNet_create $block ${name}_net]
    $load disconnect
    $load connect $fresh
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $fresh
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 76 "$count delay cells before $branch on the path from $start."
}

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
