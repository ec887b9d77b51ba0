# Spare cells of a database given by CHECK_DB or openroad -db, and with SPARE_LIST their list

set reach_limit 25.0
set area_low 0.8
set area_high 1.5
set sample_step 1.0

# kinds by instance name, and the master each must be
set kind_masters {
  inv   {^INVx[12]_}
  nand2 {^NAND2x[12]_}
  nor2  {^NOR2x[12]_}
  ao22  {^AO22x[12]_}
  oai21 {^OAI21x1_}
  xnor2 {^XNOR2x[12]_}
  buf   {^BUFx2_}
  dff   {^DFFHQNx[12]_}
  tie   {^TIE(LO|HI)x1_}
}

# settings
if { ![info exists ::env(FLOW_HOME)] } {
  puts "FAIL spare_cells not evaluated: FLOW_HOME is not set"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_file constraints/func.sdc
if { [info exists ::env(SPARE_SDC)] } {
  set sdc_file $::env(SPARE_SDC)
}

# database
if { [info exists ::env(CHECK_DB)] } {
  read_db $::env(CHECK_DB)
  set database $::env(CHECK_DB)
} else {
  set file [open /proc/[pid]/cmdline]
  set words [split [read $file] "\0"]
  close $file
  set database [lindex $words [expr { [lsearch -exact $words -db] + 1 }]]
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL spare_cells not evaluated: no database (set CHECK_DB or give openroad -db)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

set failures 0
proc verdict { pass line } {
  global failures
  if { $pass } {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr failures
  }
}

proc listed { items } {
  if { ![llength $items] } {
    return ""
  }
  return ": [join [lrange $items 0 4] {; }][expr { [llength $items] > 5 ? "; ..." : "" }]"
}

# spare cells by group
# Every spare is named spare_rROW_cCOLUMN_KIND_N, and the group's tie cell
# spare_rROW_cCOLUMN_tie.
set groups [dict create]
set kind_of [dict create]
set group_of [dict create]
set name_faults {}
set cell_area 0.0
set spare_area 0.0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set name [plain_name $inst]
  if { ![$master isBlock] && [string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
       && ![regexp {^(FILLER|DECAP|TAPCELL)} $master_name] } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![regexp {^spare_(r[0-9]+_c[0-9]+)_(tie|([a-z0-9]+)_[0-9]+)$} $name -> group whole kind] } {
    lappend name_faults "$name is not spare_rROW_cCOLUMN_KIND_N"
    continue
  }
  if { $whole == "tie" } {
    set kind tie
  }
  if { ![dict exists $kind_masters $kind] } {
    lappend name_faults "$name has the unknown kind $kind"
    continue
  }
  if { ![regexp [dict get $kind_masters $kind] $master_name] } {
    lappend name_faults "$name is a $master_name, not a $kind"
    continue
  }
  set spare_area [expr { $spare_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  dict lappend groups $group $inst
  dict set kind_of $inst $kind
  dict set group_of $inst $group
  lappend spares $inst
}
puts "database $database"
if { ![llength $spares] } {
  puts "FAIL spare_cells not evaluated: no spare cell (spare_*) in $database"
  exit 1
}
verdict [expr { ![llength $name_faults] }] \
  "spare_names [llength $spares] spare cells in [dict size $groups] groups, [llength $name_faults] misnamed or of the wrong master[listed $name_faults]"

# kinds in every group
set kinds [dict keys $kind_masters]
set kind_counts [dict create]
set incomplete {}
set centres {}
dict for {group members} $groups {
  set found {}
  set left 1e12
  set bottom 1e12
  set right -1e12
  set top -1e12
  foreach inst $members {
    set kind [dict get $kind_of $inst]
    dict incr kind_counts $kind
    if { $kind ni $found } {
      lappend found $kind
    }
    set box [$inst getBBox]
    set left [expr { min($left, [um [$box xMin]]) }]
    set bottom [expr { min($bottom, [um [$box yMin]]) }]
    set right [expr { max($right, [um [$box xMax]]) }]
    set top [expr { max($top, [um [$box yMax]]) }]
  }
  set missing {}
  foreach kind $kinds {
    if { $kind ni $found } {
      lappend missing $kind
    }
  }
  if { [llength $missing] } {
    lappend incomplete "spare_$group lacks [join $missing {, }]"
  }
  lappend centres [list $group [expr { ($left + $right) / 2 }] [expr { ($bottom + $top) / 2 }] \
    [expr { max($right - $left, $top - $bottom) }]]
}
set count_line {}
foreach kind $kinds {
  lappend count_line "$kind [expr { [dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0 }]"
}
puts "cells by kind: [join $count_line {, }]"
set widest [lindex [lsort -real -decreasing -index 3 $centres] 0]
puts [format "widest group spare_%s, %.1f um across" [lindex $widest 0] [lindex $widest 3]]
verdict [expr { ![llength $incomplete] }] \
  "spare_kinds [expr { [dict size $groups] - [llength $incomplete] }] of [dict size $groups] groups hold every kind ([join $kinds {, }])[listed $incomplete]"

# reach
# The row area is sampled on a 1 um grid and at the corners of every row
# segment, since the farthest points lie on the area's edges. Rows are cut
# at every macro's halo, and hard blockages hold no cell.
set blocked {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
proc unblocked { x y } {
  global blocked
  foreach box $blocked {
    lassign $box left bottom right top
    if { $x > $left && $x < $right && $y > $bottom && $y < $top } {
      return 0
    }
  }
  return 1
}

set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  foreach point [list [list $left $bottom] [list $right $bottom] [list $left $top] [list $right $top]] {
    lappend samples $point
  }
  set y [expr { ceil($bottom / $sample_step) * $sample_step }]
  if { $y >= $top } {
    continue
  }
  for { set x [expr { ceil($left / $sample_step) * $sample_step }] } { $x <= $right } { set x [expr { $x + $sample_step }] } {
    lappend samples [list $x $y]
  }
}

set worst -1.0
set worst_point {}
set worst_group ""
set count 0
foreach point $samples {
  lassign $point x y
  if { ![unblocked $x $y] } {
    continue
  }
  incr count
  set nearest 1e12
  set nearest_group ""
  foreach centre $centres {
    set distance [expr { hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y) }]
    if { $distance < $nearest } {
      set nearest $distance
      set nearest_group [lindex $centre 0]
    }
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_point $point
    set worst_group $nearest_group
  }
}
if { !$count } {
  verdict 0 "spare_reach not evaluated: no row area in $database"
} else {
  verdict [expr { $worst <= $reach_limit }] \
    [format "spare_reach %.1f um from the worst of %d row points, (%.1f, %.1f), to its nearest group spare_%s (at most %.0f um)" \
      $worst $count {*}$worst_point $worst_group $reach_limit]
}

# area
# Standard-cell area leaves out fill, decap and tap cells, and the spares'
# area counts their tie cells.
set share [expr { $cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0 }]
verdict [expr { $share >= $area_low && $share <= $area_high }] \
  [format "spare_area %.1f um2, %.2f%% of %.1f um2 of standard cells (%.1f to %.1f%%)" \
    $spare_area $share $cell_area $area_low $area_high]

# dont_touch
# Gates and tie cells, with the tie nets, are kept from repair. A dont_touch
# flop would stop the tree builder, so flops must stay free.
set touch_faults {}
set tie_nets [dict create]
foreach inst $spares {
  set kind [dict get $kind_of $inst]
  if { $kind == "dff" } {
    if { [$inst isDoNotTouch] } {
      lappend touch_faults "flop [plain_name $inst] is dont_touch"
    }
    continue
  }
  if { ![$inst isDoNotTouch] } {
    lappend touch_faults "[plain_name $inst] is not dont_touch"
  }
  if { $kind == "tie" } {
    set net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" } {
      lappend touch_faults "[plain_name $inst] drives no net"
    } else {
      dict set tie_nets $net [dict get $group_of $inst]
      if { ![$net isDoNotTouch] } {
        lappend touch_faults "tie net [$net getName] is not dont_touch"
      }
    }
  }
}
verdict [expr { ![llength $touch_faults] }] \
  "spare_dont_touch [llength $touch_faults] faults among [llength $spares] spare cells and [dict size $tie_nets] tie nets[listed $touch_faults]"

# inputs tied, outputs open
# A tie net carries spare inputs only, so that no functional pin is held
# with the spares.
set input_faults {}
set output_faults {}
set inputs 0
set outputs 0
foreach inst $spares {
  set kind [dict get $kind_of $inst]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if { $kind == "tie" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      incr outputs
      if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        lappend output_faults "$pin drives [$net getName]"
      }
      continue
    }
    if { $kind == "dff" && [[$iterm getMTerm] getName] == "CLK" } {
      continue
    }
    incr inputs
    if { $net == "NULL" } {
      lappend input_faults "$pin is unconnected"
    } elseif { ![dict exists $tie_nets $net] || [dict get $tie_nets $net] != [dict get $group_of $inst] } {
      lappend input_faults "$pin is on [$net getName], not its group's tie net"
    }
  }
}
dict for {net group} $tie_nets {
  foreach iterm [$net getITerms] {
    if { ![string match spare_* [plain_name [$iterm getInst]]] } {
      lappend input_faults "tie net [$net getName] also reaches [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
  if { [llength [$net getBTerms]] } {
    lappend input_faults "tie net [$net getName] reaches a port"
  }
}
verdict [expr { $inputs > 0 && ![llength $input_faults] }] \
  "spare_inputs [expr { $inputs - [llength $input_faults] }] of $inputs spare inputs on their group's tie net[listed $input_faults]"
verdict [expr { $outputs > 0 && ![llength $output_faults] }] \
  "spare_outputs [expr { $outputs - [llength $output_faults] }] of $outputs spare outputs open[listed $output_faults]"

# flops off scan
# A spare flop is a plain flop (no SI or SE), so no chain can pass through
# it, with D tied and QN open as judged above.
set scan_faults {}
set flop_count 0
foreach inst $spares {
  if { [dict get $kind_of $inst] != "dff" } {
    continue
  }
  incr flop_count
  if { [$inst findITerm SI] != "NULL" || [$inst findITerm SE] != "NULL" } {
    lappend scan_faults "[plain_name $inst] is a scan flop"
  }
}
verdict [expr { $flop_count > 0 && ![llength $scan_faults] }] \
  "spare_scan [expr { $flop_count - [llength $scan_faults] }] of $flop_count spare flops plain, on no chain[listed $scan_faults]"

# clock
# A spare flop's clock pin must hang on clk_core's tree: its net is driven
# by a buffer whose chain of buffers reaches the clk_core port, and the
# propagated clock arrives there. Before the tree is built the pins sit on
# the port's own net, which fails.
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc tree_depth { net } {
  for { set depth 0 } { $depth < 50 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return [expr { [[lindex [$net getBTerms] 0] getName] == "clk_core" ? $depth : -1 }]
    }
    set driver [driver_of $net]
    if { $driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return -1
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net == "NULL" } {
      return -1
    }
  }
  return -1
}

set clock_faults {}
set arrivals {}
foreach inst $spares {
  if { [dict get $kind_of $inst] != "dff" } {
    continue
  }
  set name [plain_name $inst]
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    lappend clock_faults "$name/CLK is unconnected"
    continue
  }
  set depth [tree_depth $net]
  if { $depth < 0 } {
    lappend clock_faults "$name/CLK is on [$net getName], which no chain of buffers joins to clk_core"
    continue
  }
  if { $depth == 0 } {
    lappend clock_faults "$name/CLK hangs on the clk_core port net, not on a tree buffer"
    continue
  }
  set pin [sta::find_pin [$inst getName]/CLK]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set arrival [get_property $pin arrival_max_rise]
  if { $clocks != "clk_core" || ![string is double -strict $arrival] } {
    lappend clock_faults "$name/CLK has clocks {$clocks} and arrival $arrival"
    continue
  }
  lappend arrivals $arrival
}
if { [llength $arrivals] } {
  set sorted [lsort -real $arrivals]
  puts [format "spare flop clock arrivals %.1f to %.1f ps at SS, placement estimate" [lindex $sorted 0] [lindex $sorted end]]
}
verdict [expr { $flop_count > 0 && ![llength $clock_faults] }] \
  "spare_clock [expr { $flop_count - [llength $clock_faults] }] of $flop_count spare flops clocked from clk_core's tree[listed $clock_faults]"

# spare-cell list
if { [info exists ::env(SPARE_LIST)] } {
  set lines {}
  foreach inst $spares {
    set box [$inst getBBox]
    lappend lines [format "%s %s %s %.3f %.3f" [plain_name $inst] [dict get $kind_of $inst] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]]]
  }
  file mkdir [file dirname $::env(SPARE_LIST)]
  set file [open $::env(SPARE_LIST) w]
  puts $file "# generated by scripts/spare_cells.tcl from $database"
  puts $file "# instance kind master x_um y_um (lower-left corner), [llength $spares] cells in [dict size $groups] groups"
  foreach line [lsort -dictionary $lines] {
    puts $file $line
  }
  close $file
  puts "spare-cell list written to $::env(SPARE_LIST)"
}

exit [expr { $failures ? 1 : 0 }]
