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
# The SDC is read again on the extracted wires, so that the port delays count
# from the register that they put nearest the mean clock arrival, as at
# sign-off. The parasitics follow once more for the loads that it sets.
read_sdc $::env(SDC_FILE)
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
# clock slew on the routed wires
# The tree stage sized the leaves on estimated wires, so the routed figure is
# read here. The flow has no typical corner, whose limit is 60 ps, and the
# slow corner reads up to 1.45 times higher.
set worst_slew 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
utl::info FLW 83 [format "Routed database: worst clock pin slew %.1f ps at %s." $worst_slew $worst_pin]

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
# Slew and setup are mended so first. Where that serves and hold has no
# miss, the database goes on without new cells.
proc threshold_twin { master } {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
# slew
# The scan enable's nets reach the clock-gate clones over long wires. A new
# buffer on such a net makes the router reach its hundred SE pins again, and
# its incremental pin access then stops on DRT-1231. So the driver of a net
# over its slew limit takes its fastest threshold twin instead, which has the
# same layout, and the net keeps its wires.
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set drivers [dict create]
foreach line [split $slew_report "\n"] {
  if { [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] } {
    set net [get_nets -of_objects [get_pins [string map {\[ \\[ \] \\]} $name]]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [[sta::sta_to_db_pin $driver] getInst] 1
    }
  }
}
foreach inst [dict keys $drivers] {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t_SL} fastest
  set twin [[ord::get_db] findMaster $fastest]
  if { $twin != "NULL" && $fastest != $master } {
    $inst swapMaster $twin
    utl::info FLW 73 "[$inst getName] swapped from $master to $fastest for slew."
  }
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
set swap_file $::env(FLOW_BUILD)/5_eco_swaps.txt
set file [open $swap_file w]
foreach swap $swap_list {
  puts $file $swap
}
close $file
set ::env(ECO_SWAPS) $swap_file
if { $other != 0 } {
  utl::error FLW 68 "Threshold swapping changed $other cells otherwise."
}

# The incremental mode has stripped the swapped cells' nets of their wires
# here, so flow/eco_swap.tcl applies the list to the routed database in a
# session of its own, with the router off.
set swap_script [file join [file dirname [info script]] eco_swap.tcl]
proc apply_swaps { } {
  exec openroad -no_init -no_splash -threads 1 -exit $::swap_script >@ stdout 2>@ stderr
}
set slew_slack [sta::max_slew_check_slack]
utl::info FLW 79 [format "After threshold swaps: worst slew slack %.1f ps." $slew_slack]
if { $hold_slack >= 0 && $setup_slack >= 0 } {
  if { $slew_slack < 0 } {
    utl::warn FLW 67 [format "Slew stays %.1f ps over its limit: no routing round." [expr {-$slew_slack}]]
  }
  apply_swaps
  exit
}

# routing round
# flow/eco_route.tcl repairs and routes in a session of its own, from the
# routed database. Its detailed route can stop on DRT-1231 (a pin without an
# access point) on a net it did not touch. The net of that pin then loses
# its wires too and the round runs once more. Should that fail as well, the
# swaps alone are applied and the misses stay as routed.
set script [file join [file dirname [info script]] eco_route.tcl]
set log $::env(FLOW_BUILD)/logs/5_eco_route.log
set ::env(ECO_RIPUP_PINS) ""
set routed 0
file delete -force $::env(FLOW_BUILD)/5_eco.odb
for { set round 1 } { $round <= 2 } { incr round } {
  utl::info FLW 69 "Routing round $round, nets of these pins rerouted too: $::env(ECO_RIPUP_PINS)"
  set failed [catch {
    exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script >& $log
  }]
  set file [open $log]
  set text [read $file]
  close $file
  puts $text
  if { !$failed && [file exists $::env(FLOW_BUILD)/5_eco.odb] } {
    set routed 1
    break
  }
  if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin] } {
    break
  }
  append ::env(ECO_RIPUP_PINS) "$pin\n"
}
if { !$routed } {
  utl::warn FLW 75 "The routing round failed: only the threshold swaps are applied, and the misses stay as routed."
  file delete -force $::env(FLOW_BUILD)/5_eco.odb
  apply_swaps
}
