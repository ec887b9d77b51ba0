source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_plan.tcl]

read_db $::env(FLOW_BUILD)/3_place.odb
design_setup
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc centre { inst } {
  global dbu
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
set flop_total [llength $flops]

# units
# A synchroniser's first stage is stitched straight into its own second
# stage, so that its output reaches no other flop and no chain ends on it.
# Every other flop is a unit of its own.
set partner_of [dict create]
foreach flop $flops {
  set name [$flop getName]
  if { [regsub {\.stage((\\?\[[0-9]+\\?\])?(\$.*)?)$} $name {.q\1} partner_name] } {
    set partner [$block findInst $partner_name]
    if { $partner == "NULL" } {
      utl::error FLW 30 "Synchroniser stage $name has no second stage $partner_name."
    }
    dict set partner_of $flop $partner
  }
}
set second_stages [dict values $partner_of]

set units [dict create clk_core {} clk_cfg {}]
foreach flop $flops {
  if { $flop in $second_stages } {
    continue
  }
  set domain [clock_port [$flop findITerm CLK]]
  if { ![dict exists $units $domain] } {
    utl::error FLW 31 "[$flop getName] has no clock traceable to clk_core or clk_cfg."
  }
  set members [list $flop]
  if { [dict exists $partner_of $flop] } {
    set partner [dict get $partner_of $flop]
    if { [clock_port [$partner findITerm CLK]] != $domain } {
      utl::error FLW 32 "[$flop getName] and its second stage are clocked from different ports."
    }
    lappend members $partner
  }
  lassign [centre $flop] x y
  dict lappend units $domain [list $x $y $members]
}

proc unit_flops { unit_list } {
  set count 0
  foreach unit $unit_list {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# chain lengths
# The register port's flops open the northernmost chain, which fills up with
# core flops after a lockup latch.
set cfg_units [dict get $units clk_cfg]
set core_units [lsort -real -index 1 [dict get $units clk_core]]
set cfg_flops [unit_flops $cfg_units]
set lengths [chain_lengths $flop_total $chain_count]
if { $cfg_flops >= [lindex $lengths end] } {
  utl::error FLW 33 "$cfg_flops clk_cfg flops do not fit one chain of [lindex $lengths end]."
}

# bands
# Core flops are cut into horizontal bands of equal count, from south to
# north. Each chain runs east along the lower half of its band and back west
# along the upper half, so that both of its ends lie near the west edge and
# its ports.
set bands {}
set position 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set wanted [lindex $lengths $index]
  if { $index == $chain_count - 1 } {
    set wanted [expr { $wanted - $cfg_flops }]
  }
  set band {}
  set count 0
  while { $count < $wanted && $position < [llength $core_units] } {
    set unit [lindex $core_units $position]
    lappend band $unit
    incr count [llength [lindex $unit 2]]
    incr position
  }
  lappend bands $band
}
if { $position != [llength $core_units] } {
  utl::error FLW 34 "[expr { [llength $core_units] - $position }] core flops were left out of the bands."
}

proc serpentine { band } {
  set by_height [lsort -real -index 1 $band]
  set half [expr { [llength $by_height] / 2 }]
  set lower [lsort -real -index 0 [lrange $by_height 0 [expr { $half - 1 }]]]
  set upper [lsort -real -decreasing -index 0 [lrange $by_height $half end]]
  return [concat $lower $upper]
}

# Register port flops go in nearest-neighbour order from the west end.
proc nearest_order { unit_list } {
  set ordered {}
  set remaining [lsort -real -index 0 $unit_list]
  set here [lindex $remaining 0]
  set remaining [lrange $remaining 1 end]
  lappend ordered $here
  while { [llength $remaining] } {
    set best 0
    set best_distance 1e12
    set position 0
    foreach unit $remaining {
      set distance [expr { abs([lindex $unit 0] - [lindex $here 0]) + abs([lindex $unit 1] - [lindex $here 1]) }]
      if { $distance < $best_distance } {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set here [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend ordered $here
  }
  return $ordered
}

# stitching
# SDFH has only QN, so every flop inverts and each chain's polarity at
# scan_out follows from its length. QN goes straight to the next SI.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set cfg_clock [$block findNet clk_cfg]

proc place_near { inst x y } {
  global dbu
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

proc link { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

for { set index 0 } { $index < $chain_count } { incr index } {
  set chain_in [$block findBTerm "scan_in\[$index\]"]
  set chain_out [$block findBTerm "scan_out\[$index\]"]
  if { $chain_in == "NULL" || $chain_out == "NULL" } {
    utl::error FLW 35 "Chain $index has no scan_in or scan_out port."
  }

  # input buffer at the port
  set port_net [$chain_in getNet]
  set port_box [$chain_in getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$index]
  place_near $buffer [expr { double([$port_box xMin]) / $dbu }] [expr { double([$port_box yMin]) / $dbu }]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_chain_${index}_input]
  [$buffer findITerm Y] connect $net

  # register port flops, then the lockup latch
  # The latch is transparent while clk_cfg is low, so the last clk_cfg flop's
  # bit reaches the first core flop half a shift cycle after the rising edge
  # that launched it. The later core tree then cannot race it (hold), and the
  # other half cycle is left for setup.
  set order {}
  if { $index == $chain_count - 1 } {
    foreach unit [nearest_order $cfg_units] {
      set order [concat $order [lindex $unit 2]]
    }
    foreach flop $order {
      link [$flop findITerm SI] $net
      set net [[$flop findITerm QN] getNet]
    }
    set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
    lassign [centre [lindex $order end]] x y
    place_near $latch $x $y
    [$latch findITerm CLK] connect $cfg_clock
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block scan_lockup_output]
    [$latch findITerm Q] connect $net
  }

  # core flops of the band
  set band_order {}
  foreach unit [serpentine [lindex $bands $index]] {
    set band_order [concat $band_order [lindex $unit 2]]
  }
  foreach flop $band_order {
    link [$flop findITerm SI] $net
    set net [[$flop findITerm QN] getNet]
  }
  set order [concat $order $band_order]

  # scan_out
  # The port's tie-low cell gives way to the last flop, and the port's own
  # output buffer stays.
  set port_net [$chain_out getNet]
  set driver [driver_of $port_net]
  if { $driver == "" } {
    utl::error FLW 36 "scan_out\[$index\] has no driver."
  }
  set output_buffer [$driver getInst]
  if { ![string match BUF* [[$output_buffer getMaster] getName]] } {
    utl::error FLW 37 "scan_out\[$index\] is driven by [$output_buffer getName], not by a buffer."
  }
  set tie_net [[$output_buffer findITerm A] getNet]
  set tie [driver_of $tie_net]
  if { $tie == "" || ![string match TIELO* [[[$tie getInst] getMaster] getName]] || [llength [$tie_net getITerms]] != 2 } {
    utl::error FLW 38 "scan_out\[$index\] is not tied low through its own buffer."
  }
  odb::dbInst_destroy [$tie getInst]
  link [$output_buffer findITerm A] $net
  odb::dbNet_destroy $tie_net

  lassign [centre [lindex $order 0]] first_x first_y
  lassign [centre [lindex $order end]] last_x last_y
  utl::info FLW 39 [format "Chain %d: %d flops, from (%.1f, %.1f) to (%.1f, %.1f)." \
    $index [llength $order] $first_x $first_y $last_x $last_y]
}
global_connect

# electrical repair
# The enable's case is lifted so that repair sees the shift paths.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# legal placement
detailed_placement
check_placement -verbose

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

write_db $::env(FLOW_BUILD)/3_scan.odb
