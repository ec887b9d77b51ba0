set flow_corners {slow typical fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] delay_cells.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

set build $::env(FLOW_BUILD)
set reports $::env(FLOW_REPORTS)
read_db $build/5_route.odb
design_setup
use_fitted_wires
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
check_clock_driver_ladder

# margins
# Sign-off asks for 6 ps of hold, and this timing read up to 0.8 ps more hold
# than sign-off's at TT on the ECO of release 1.1, so 7 ps are kept. Repair
# aims 2 ps higher, since it sees the new cells' wires only as estimates.
# POST_HOLD_MARGIN replaces the 7 ps for the stage's own test.
set hold_margin [expr { [info exists ::env(POST_HOLD_MARGIN)] ? $::env(POST_HOLD_MARGIN) : 7.0 }]
set repair_margin 9.0
set setup_margin 3.0

# timing on the extracted wires
set spef $build/5_route.spef
set misses [time_routed "Routed" $spef $hold_margin]
# Slew and capacitance over their limits, at any corner. Global route
# repairs them on estimated wires, which the routed wires can exceed: run
# 020 routed a 68-load net whose pins saw up to 357 ps against 320 ps.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::info FLW 174 "Routed: $slew_misses pins over their slew limit and $cap_misses over their capacitance limit."
# Clock slew at TT: 60 ps in the specification, repaired to 57 ps.
set clock_slew_bound 57.0
set clock_misses [clock_slew_misses $clock_slew_bound]
foreach miss $clock_misses {
  lassign $miss net inst worst
  utl::info FLW 175 [format "Clock net %s, driven by %s (%s), reaches %.2f ps of slew at TT." [$net getName] \
    [$inst getName] [[$inst getMaster] getName] $worst]
}
if { [llength $misses] == 0 && $slew_misses == 0 && $cap_misses == 0 && [llength $clock_misses] == 0 } {
  utl::info FLW 170 [format "No corner or mode is under 0 setup or %.1f ps hold, no pin is over its slew or\
    capacitance limit, and no clock pin over %.0f ps of slew at TT: the routed database goes on unchanged." \
    $hold_margin $clock_slew_bound]
  write_db $build/5_post.odb
  file copy -force $spef $build/5_post.spef
  exit
}
foreach miss $misses {
  utl::info FLW 171 [format "Under its margin: %s %s %s %.2f ps." {*}$miss]
}

# cells before the repair
# They are kept by name, because remove_fillers frees the fill cells and new
# cells can take over their handles.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair, one mode at a time
# Fill and decap make way for the new cells and go back after them.
remove_fillers
global_route -start_incremental
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
foreach mode {func shift} {
  constraints_on_wires constraints/$mode.sdc $spef
  # Slew and capacitance first, on the extracted wires, to 10% under the
  # limits, as new nets are short and their estimates close.
  if { $mode == "func" && ($slew_misses != 0 || $cap_misses != 0) } {
    repair_design -slew_margin 10 -cap_margin 10
  }
  # Each clock driver over the bound takes the next larger size of its cell.
  if { $mode == "func" } {
    foreach miss $clock_misses {
      lassign $miss net inst worst
      set master [larger_clock_driver $inst]
      if { $master == "NULL" } {
        utl::warn FLW 176 "Clock driver [$inst getName] ([[$inst getMaster] getName]) has no larger size."
        continue
      }
      utl::info FLW 177 "Clock driver [$inst getName] goes from [[$inst getMaster] getName] to [$master getName]."
      replace_cell [$inst getName] [$master getName]
    }
  }
  if { [worst_slack -max] < 0 } {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $repair_margin -setup_margin $setup_margin
}
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# endpoints that repair_timing left
# The SPEF is read again, so that unchanged nets get their extracted wires
# back. Nets that new cells split keep their old wiring in it, so only the
# timing after routing decides.
foreach mode {func shift} {
  constraints_on_wires constraints/$mode.sdc $spef
  repair_left_hold $repair_margin hold_post_$mode
}

# placement of the new cells
# Cells that kept their master are locked, so that the legaliser moves only
# new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] == "PLACED"
       && [lindex [dict get $before $name] 1] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# changes
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [regexp {^(FILLER|DECAP)} $master] } {
    continue
  }
  if { ![dict exists $before $name] } {
    lappend added $inst
  } elseif { [dict get $before $name] != [list [$inst getLocation] $master] } {
    lappend changed $inst
  }
}
set file [open $reports/5_post_changes.txt w]
foreach {kind insts} [list added $added changed $changed] {
  foreach inst $insts {
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %s %.3f %.3f" $kind [$inst getName] [[$inst getMaster] getName] \
      [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
}
close $file
utl::info FLW 172 "[llength $added] cells added and [llength $changed] resized or moved, listed in $reports/5_post_changes.txt."

# wires of the nets whose pins changed or moved
set touched [dict create]
foreach inst [concat $added $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched $net 1
    }
  }
}
set file [open $reports/5_post_rerouted_nets.txt w]
foreach net [dict keys $touched] {
  puts $file [$net getName]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
close $file
utl::info FLW 173 "[dict size $touched] nets lose their wires, listed in $reports/5_post_rerouted_nets.txt."
global_route -end_incremental -congestion_report_file $reports/5_post_congestion.rpt

write_db $build/5_post_placed.odb
