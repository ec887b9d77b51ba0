# hold on paths from input ports
# repair_timing leaves hold misses on paths that start at an input port, such
# as a scan input into the first flop of its chain, or puts their delay where
# other paths share it. The port's own branch gets delay cells instead, about
# 10 ps each at the fast corner. The branch is the last pin of the path whose
# fan-in holds no register. Paths are read at both corners first and edited
# after, and the new cells stand on their loads until the next legalisation.
proc repair_port_hold { margin prefix } {
  set branches [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 200 -endpoint_path_count 1] {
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
    if { $branch == "" } {
      continue
    }
    set count [expr { int(ceil(($margin - [get_property $path slack]) / 10.0)) }]
    set name [get_full_name $branch]
    if { ![dict exists $branches $name] || [lindex [dict get $branches $name] 1] < $count } {
      dict set branches $name [list [sta::sta_to_db_pin $branch] $count [get_full_name $start]]
    }
  }

  set cells 0
  dict for {name entry} $branches {
    lassign $entry load count start
    incr cells [insert_delay_cells $load $count $prefix [[$load getInst] getLocation]]
    utl::info FLW 76 "$count delay cells before $name on the path from $start."
  }
  return $cells
}

# endpoints that repair_timing leaves
# repair_timing -hold can pass over an endpoint (run 014 left an SRAM data
# input at +1.29 ps with no cell added on its path). Each endpoint still under
# the margin gets delay cells right in front of its pin, about 8 ps each at
# FF. Paths are read for every endpoint first and edited after.
proc repair_left_hold { margin prefix } {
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
    set location [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    incr cells [insert_delay_cells $load $count $prefix $location]
    utl::info FLW 125 "$count delay cells before $name."
  }
  return $cells
}

# BUFx2 delay cells in front of one load pin
# The new cells stand at the given point until the next legalisation.
proc insert_delay_cells { load count prefix location } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for { set index 0 } { $index < $count } { incr index } {
    set net [$load getNet]
    set cell_name ${prefix}_[incr ::delay_cell_count($prefix)]
    set cell [odb::dbInst_create $block $master $cell_name]
    set fresh [odb::dbNet_create $block ${cell_name}_net]
    $load disconnect
    $load connect $fresh
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $fresh
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  return $count
}
