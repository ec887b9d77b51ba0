source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_BUILD)/3_scan.odb
design_setup
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group contents
# Gates are RVT, the flavour of 89% of the netlist's logic cells, and the
# flops LVT like every flop of the netlist, because a flavour swap changes
# implant layers and is no metal-only change.
set kinds {
  inv   INVx1_ASAP7_75t_R    3
  nand2 NAND2x1_ASAP7_75t_R  3
  nor2  NOR2x1_ASAP7_75t_R   2
  ao22  AO22x1_ASAP7_75t_R   2
  oai21 OAI21x1_ASAP7_75t_R  1
  xnor2 XNOR2x2_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R    2
  dff   DFFHQNx1_ASAP7_75t_L 2
}
set tie_master_name TIELOx1_ASAP7_75t_R
set group_width 0.0
foreach {kind master_name count} [concat $kinds [list tie $tie_master_name 1]] {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 201 "The kit has no $master_name."
  }
  set group_width [expr { $group_width + $count * double([$master getWidth]) / $dbu }]
}

# free row area
# The floorplan cuts the rows at every macro's halo, and the bank channels
# are hard blockages, so a row point outside a blockage can take a cell.
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set level [expr { round(([$box yMin] / double($dbu) - $core_bottom) / $row_height) }]
  dict lappend segments $level [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] [$row getOrient]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend blocked [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
      [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  }
}

# Each group stands in three rows, so a place is free when all three hold
# the group's width from one segment each and no blockage covers it.
set group_rows 3
set row_width [expr { $group_width / $group_rows }]
set span [expr { $row_width + 4 * $site_width }]

proc free_place { x y } {
  global segments blocked core_bottom row_height group_rows span
  set level [expr { int(floor(($y - $core_bottom) / $row_height)) }]
  set left [expr { $x - $span / 2 }]
  set right [expr { $x + $span / 2 }]
  for { set offset 0 } { $offset < $group_rows } { incr offset } {
    set inside 0
    if { [dict exists $segments [expr { $level + $offset }]] } {
      foreach segment [dict get $segments [expr { $level + $offset }]] {
        if { [lindex $segment 0] <= $left && [lindex $segment 1] >= $right } {
          set inside 1
        }
      }
    }
    if { !$inside } {
      return 0
    }
  }
  set top [expr { $core_bottom + ($level + $group_rows) * $row_height }]
  foreach box $blocked {
    lassign $box box_left box_bottom box_right box_top
    if { $left < $box_right && $box_left < $right && $y < $box_top && $box_bottom < $top } {
      return 0
    }
  }
  return 1
}

# group sites
# A square-ish grid of about 25 um leaves every point of a grid cell within
# 17 um of its centre. A centre under a macro or its halo moves to the
# nearest free place in its own cell, and is dropped when that lands within
# half a pitch of a group already placed, or when its cell is all macro.
set target_pitch 25.0
set columns [expr { int(ceil(($core_right - $core_left) / $target_pitch)) }]
set rows [expr { int(ceil(($core_top - $core_bottom) / $target_pitch)) }]
set pitch_x [expr { ($core_right - $core_left) / $columns }]
set pitch_y [expr { ($core_top - $core_bottom) / $rows }]
set search_step 0.5

set candidates {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set cell_left [expr { $core_left + $column * $pitch_x }]
    set cell_bottom [expr { $core_bottom + $row * $pitch_y }]
    set centre_x [expr { $cell_left + $pitch_x / 2 }]
    set centre_y [expr { $cell_bottom + $pitch_y / 2 }]
    set best ""
    set best_distance 1e9
    if { [free_place $centre_x $centre_y] } {
      set best [list $centre_x $centre_y]
      set best_distance 0.0
    } else {
      for { set x [expr { $cell_left + $span / 2 }] } { $x <= $cell_left + $pitch_x - $span / 2 } { set x [expr { $x + $search_step }] } {
        for { set y $cell_bottom } { $y <= $cell_bottom + $pitch_y - $group_rows * $row_height } { set y [expr { $y + $search_step }] } {
          set distance [expr { hypot($x - $centre_x, $y - $centre_y) }]
          if { $distance < $best_distance && [free_place $x $y] } {
            set best [list $x $y]
            set best_distance $distance
          }
        }
      }
    }
    if { $best != "" } {
      lappend candidates [list $best_distance $row $column {*}$best]
    }
  }
}

set sites {}
set moved 0
set spacing [expr { min($pitch_x, $pitch_y) / 2 }]
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance row column x y
  set near 0
  foreach placed $sites {
    if { hypot([lindex $placed 2] - $x, [lindex $placed 3] - $y) < $spacing } {
      set near 1
    }
  }
  if { $near } {
    continue
  }
  lappend sites [list $row $column $x $y]
  if { $distance > 0 } {
    incr moved
  }
}
set sites [lsort -integer -index 1 [lsort -integer -index 0 $sites]]
utl::info FLW 202 [format "Grid of %d x %d cells of %.2f x %.2f um: %d groups, %d of them moved beside a macro, and %d cells without a group." \
  $columns $rows $pitch_x $pitch_y [llength $sites] $moved [expr { $columns * $rows - [llength $sites] }]]

# groups
# Every input of a group hangs on its tie cell, the flops' D too, and every
# output stays open. The flops take their clock from the clk_core net that
# flow/cts.tcl builds the tree from, so the builder gives them leaves and an
# ECO needs no new clock wire.
set clock_port [$block findBTerm clk_core]
if { $clock_port == "NULL" || [$clock_port getNet] == "NULL" } {
  utl::error FLW 203 "The design has no clk_core net."
}
set clock_net [$clock_port getNet]

set gates {}
set flops {}
set ties {}
set tie_nets {}
foreach entry $sites {
  lassign $entry row column x y
  set prefix spare_r${row}_c${column}
  set tie [odb::dbInst_create $block [$db findMaster $tie_master_name] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm L] connect $tie_net
  lappend ties $tie
  lappend tie_nets $tie_net
  set members [list $tie]

  foreach {kind master_name count} $kinds {
    set master [$db findMaster $master_name]
    for { set index 1 } { $index <= $count } { incr index } {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] } {
          continue
        }
        if { $kind == "dff" && [[$iterm getMTerm] getName] == "CLK" } {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      if { $kind == "dff" } {
        lappend flops $inst
      } else {
        lappend gates $inst
      }
      lappend members $inst
    }
  }

  # three rows of cells, left to right, from the site's row upward
  set level [expr { int(floor(($y - $core_bottom) / $row_height)) }]
  set start [expr { $core_left + round(($x - $row_width / 2 - $core_left) / $site_width) * $site_width }]
  set offset 0
  set cursor $start
  foreach inst $members {
    set width [expr { double([[$inst getMaster] getWidth]) / $dbu }]
    if { $cursor > $start && $cursor + $width > $start + $row_width + $site_width && $offset < $group_rows - 1 } {
      incr offset
      set cursor $start
    }
    set segment_level [expr { $level + $offset }]
    set orient [lindex [dict get $segments $segment_level] 0 2]
    $inst setOrient $orient
    $inst setLocation [expr { round($cursor * $dbu) }] [expr { round(($core_bottom + $segment_level * $row_height) * $dbu) }]
    $inst setPlacementStatus PLACED
    set cursor [expr { $cursor + $width }]
  }
}
global_connect

# kept from repair
# Gates, tie cells and tie nets are dont_touch, so that repair neither
# removes, resizes nor buffers them. The flops stay free, since the tree
# builder cannot move a dont_touch flop's clock pin onto a leaf (ODB-0370).
# They drive nothing, so no timing repair reaches them.
foreach inst [concat $gates $ties] {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# legal placement
detailed_placement
check_placement -verbose

# figures
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
       || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match spare_* [$inst getName]] } {
    set spare_area [expr { $spare_area + $area }]
  }
}
utl::info FLW 200 [format "%d spare groups, %d cells (%d gates, %d flops, %d tie cells), %.1f um2, %.2f%% of %.1f um2 of standard cells." \
  [llength $sites] [expr { [llength $gates] + [llength $flops] + [llength $ties] }] [llength $gates] [llength $flops] [llength $ties] \
  $spare_area [expr { 100.0 * $spare_area / $cell_area }] $cell_area]

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

write_db $::env(FLOW_BUILD)/3_spares.odb
