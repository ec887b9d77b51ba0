# Hold ECO on the released database: delay cells only, every other cell in place
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set out $::env(ECO_BUILD)
set spef $::env(ECO_START_SPEF)
set reports $out/reports
read_db $::env(ECO_START)
design_setup
set block [ord::get_db_block]

# margins
# Hold is repaired on the start's extracted wires, where the new cells' own
# wires are not known yet, so the repair margin stands 2 ps above the 7 ps
# that eco/final.tcl checks after routing. Routing took 1.6 ps off the worst
# endpoint in run 015. Setup keeps 3 ps.
set repair_margin 9
set setup_margin 3

# start
foreach mode {func shift} {
  read_mode constraints/$mode.sdc $spef
  report_mode "Start" $mode $reports/start
}

# cells before the edit
# They are kept by name: remove_fillers frees the fill cells, and new cells
# can take over their handles.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Fill and decap make way for the delay cells and go back in after them.
remove_fillers
set fill_left 0
foreach inst [$block getInsts] {
  if { [string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]] } {
    incr fill_left
  }
}
utl::info FLW 120 "$fill_left fill and decap cells left after remove_fillers."

global_route -start_incremental

# repair, one mode at a time
# Each mode's SDC is read as sign-off reads it. The shift mode keeps the
# parasitics read with the functional one, since its nets now differ from
# the SPEF where cells were added. Its loads equal the functional SDC's.
# The check below does read the SPEF again, and the nets that new cells split
# then carry their old wiring, so only the timing after routing decides.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
read_mode constraints/func.sdc $spef
repair_timing -hold -hold_margin $repair_margin -setup_margin $setup_margin -verbose
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
repair_timing -hold -hold_margin $repair_margin -setup_margin $setup_margin -verbose
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# endpoints that repair_timing left
# In run 014 repair_timing passed over u_schedule.u_macro/wd_in[100] at FF
# and left it at +1.29 ps, with every other endpoint above +7 ps, although
# no cell was added on that path. Its own timing had then read the endpoint
# above the margin, so the SPEF is read again first and the unchanged nets
# get their extracted parasitics back. Each endpoint still under the repair
# margin in either mode gets delay cells right in front of its pin, about 8
# ps each at FF.
proc repair_left_hold { margin prefix } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set loads [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [$pin is_top_level_port] } {
      continue
    }
    set count [expr { int(ceil(($margin - [get_property $path slack]) / 8.0)) }]
    set name [get_full_name $pin]
    if { ![dict exists $loads $name] || [lindex [dict get $loads $name] 1] < $count } {
      dict set loads $name [list [sta::sta_to_db_pin $pin] $count]
    }
  }
  set cells 0
  dict for {name entry} $loads {
    lassign $entry load count
    set box [$load getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    for { set index 0 } { $index < $count } { incr index } {
      set net [$load getNet]
      set cell_name ${prefix}_[incr cells]
      set cell [odb::dbInst_create $block $master $cell_name]
      set fresh [odb::dbNet_create $block ${cell_name}_net]
      $load disconnect
      $load connect $fresh
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $fresh
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    utl::info FLW 125 "$count delay cells before $name."
  }
  return $cells
}
foreach mode {func shift} {
  read_mode constraints/$mode.sdc $spef
  repair_left_hold $repair_margin hold_eco_$mode
}

# placement of the new cells
# Every cell of the start is locked, so the legaliser moves only new ones.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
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
  if { ![dict exists $before $name] } {
    lappend added $inst
  } elseif { [dict get $before $name] != [list [$inst getLocation] [[$inst getMaster] getName]] } {
    lappend changed $inst
  }
}
if { [llength $changed] != 0 } {
  foreach inst $changed {
    utl::warn FLW 121 "[$inst getName] was moved or resized."
  }
  utl::error FLW 122 "[llength $changed] cells of the start were moved or resized."
}
set file [open $out/added_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
close $file
utl::info FLW 123 "[llength $added] cells added, listed in $out/added_cells.txt."

# wires of the nets whose pins changed
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched $net 1
    }
  }
}
set file [open $out/rerouted_nets.txt w]
foreach net [dict keys $touched] {
  puts $file [$net getName]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
close $file
utl::info FLW 124 "[dict size $touched] nets lose their wires, listed in $out/rerouted_nets.txt."
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

write_db $out/1_placed.odb
