source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_BUILD)/5_route.odb
design_setup
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal M2-M7 -clock M5-M7
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# parasitics
# The route stage extracts its database with the platform's rules. The same
# file serves both corners, and each corner reads it, or the fast corner
# would keep estimates.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_route.spef
}

proc report_slack { stage } {
  foreach corner {slow fast} {
    utl::info FLW 60 [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps." \
      $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# violations
# A few picoseconds of margin cover the difference to sign-off's extraction.
# With scan_en free, the shift paths count too.
unset_case_analysis [get_ports scan_en]
report_slack "Routed database"
set setup_margin 5
set hold_margin 5
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]

# Slew grows from the estimates to the extracted wires, most on long nets
# such as scan_en to the clock gates, so the limits are checked here too.
set slew_slack [sta::max_slew_check_slack]
utl::info FLW 64 [format "Routed database: worst slew slack %.1f ps against %.1f ps." \
  $slew_slack [sta::max_slew_check_limit]]
if { $setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $slew_slack >= 0 } {
  utl::info FLW 61 "No path is within its margin and no slew is over its limit, so the routed database goes on unchanged."
  write_db $::env(FLOW_BUILD)/5_eco.odb
  exit
}

# cells before the edit
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [$inst getLocation] [[$inst getMaster] getName]]
}

# threshold swaps
# A cell and its twins of the other threshold flavours share one layout, so
# swapping between them leaves every wire in place and needs no routing.
# Setup is mended so first. Where that serves and hold has no miss, the
# database goes on without new cells: the routing round below stops on
# DRT-1231 (a pin without an access point, u_cfg_sync.commit_word[186]/SE)
# whatever the nets that lose their wires, so slew stays as routed and is
# reported as a miss.
proc threshold_twin { master } {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
# The global router follows every swap, so its incremental mode is on.
global_route -start_incremental
if { $setup_slack < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -match_cell_footprint \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
    -skip_buffer_removal -skip_last_gasp
}
set swaps 0
set other 0
set swap_list {}
foreach inst [$block getInsts] {
  if { ![dict exists $before $inst] } {
    incr other
    continue
  }
  lassign [dict get $before $inst] location master
  set now [[$inst getMaster] getName]
  if { $now == $master } {
    continue
  }
  if { [threshold_twin $now] == [threshold_twin $master] && [$inst getLocation] == $location } {
    incr swaps
    lappend swap_list [list [$inst getName] $now]
  } else {
    incr other
  }
}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
utl::info FLW 66 "Threshold swaps: $swaps cells swapped, $other other changes."
report_slack "After threshold swaps"
if { $other == 0 && $hold_slack >= 0 && $setup_slack >= 0 } {
  set slew_slack [sta::max_slew_check_slack]
  if { $slew_slack < 0 } {
    utl::warn FLW 67 [format "Slew stays %.1f ps over its limit: no routing round." [expr {-$slew_slack}]]
  }
  # The incremental mode has stripped the swapped cells' nets of their
  # wires here, so flow/eco_swap.tcl applies the list to the routed
  # database in a session of its own, with the router off.
  set swap_file $::env(FLOW_BUILD)/5_eco_swaps.txt
  set file [open $swap_file w]
  foreach swap $swap_list {
    puts $file $swap
  }
  close $file
  set ::env(ECO_SWAPS) $swap_file
  exec openroad -no_init -no_splash -threads 1 -exit \
    [file join [file dirname [info script]] eco_swap.tcl] >@ stdout 2>@ stderr
  exit
}
if { $other != 0 } {
  utl::error FLW 68 "Threshold swapping changed $other cells otherwise."
}

# routing round
# Fill and decap make way for new cells. Cells that were already placed
# stay where they are, so that only new and resized cells move.
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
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
# incremental global route gives it new guides.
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
