# Floorplan rules of the plan, on a legally placed database given by openroad -db

# A bad case may give a copy of the flow's Tcl instead.
if { ![info exists flow_dir] } {
  set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
}
set failures 0
set rules 0

proc report_rule { name status figure } {
  global failures rules
  puts [format "%-4s %-12s %s" $status $name $figure]
  incr rules
  if { $status != "PASS" } {
    incr failures
  }
}

# A rule that stops with an error could not be judged, and fails.
proc rule { name body } {
  if { [catch { uplevel #0 $body } result] == 1 } {
    report_rule $name FAIL "not evaluated: $result"
  } else {
    report_rule $name {*}$result
  }
}

proc finish { } {
  global failures rules
  if { $failures > 0 } {
    puts "floorplan: $failures of $rules rules failed"
    exit 1
  }
  puts "floorplan: all $rules rules passed"
  exit 0
}

set block [ord::get_db_block]
if { $block == "NULL" } {
  report_rule database FAIL "no database loaded (give it with -db)"
  finish
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

# objects
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [string match CORE* [$master getType]] || [string match ENDCAP* [$master getType]] } {
    lappend cells $inst
  }
}
if { [llength $macros] == 0 } {
  report_rule database FAIL "the database holds no macro"
  finish
}

# flow settings
# Routing layers and the macro halo are set in the flow's Tcl, so each is read
# from the command that sets it.
set flow_text ""
foreach path [lsort [glob -nocomplain [file join $flow_dir *.tcl]]] {
  set file [open $path]
  append flow_text [string map {"\\\n" " "} [read $file]] "\n"
  close $file
}

# outline
rule outline {
  lassign $die left bottom right top
  set width [expr { $right - $left }]
  set height [expr { $top - $bottom }]
  set ratio [expr { $width / $height }]
  set status [expr { abs($ratio - 2.0) <= 0.02 ? "PASS" : "FAIL" }]
  list $status [format "die %.2f x %.2f um, %.3f:1 (2:1 within 1%%, long east-west)" $width $height $ratio]
}

# utilisation
# The floorplan is sized for 52% of the core, taps and macros included. Cells
# that the resizer and tree builder add later are left out of that figure,
# and counted in the placed one.
rule utilisation {
  set target 52.0
  set tolerance 2.0
  set planned 0.0
  set placed 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    set placed [expr { $placed + $area }]
    if { [$inst getSourceType] != "TIMING" } {
      set planned [expr { $planned + $area }]
    }
  }
  set core_area [expr { ($core_right - $core_left) * ($core_top - $core_bottom) }]
  set planned [expr { 100.0 * $planned / $core_area }]
  set placed [expr { 100.0 * $placed / $core_area }]
  set status [expr { abs($planned - $target) <= $tolerance ? "PASS" : "FAIL" }]
  list $status [format "%.1f%% in netlist cells, taps and macros (%.0f%% +- %.0f at the floorplan stage), %.1f%% with cells added since" \
    $planned $target $tolerance $placed]
}

# pin side of a macro
# Each signal pin is given to the macro edge nearest to it, and the edge with
# most pins is the side the macro faces.
proc pin_side { inst } {
  lassign [box_um [$inst getBBox]] left bottom right top
  set count [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    lassign [box_um [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
    set x [expr { ($pin_left + $pin_right) / 2 }]
    set y [expr { ($pin_bottom + $pin_top) / 2 }]
    set distances [list west [expr { $x - $left }] east [expr { $right - $x }] \
      south [expr { $y - $bottom }] north [expr { $top - $y }]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr count $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
}

# macro orientation
# Ingress buffers face each other, the schedule SRAM faces east, egress
# buffers face west, and the two banks of each register file face each other
# across their channel.
rule orientation {
  set expected {}
  set offenders {}
  set by_master {}
  foreach macro [lsort -command {apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $macros] {
    dict lappend by_master [[$macro getMaster] getName] $macro
  }
  dict for {master group} $by_master {
    switch $master {
      fakeram_256x128 {
        if { [llength $group] != 2 } {
          error "[llength $group] ingress buffers, not 2"
        }
        dict set expected [lindex $group 0] east
        dict set expected [lindex $group 1] west
      }
      fakeram7_64x256 {
        foreach macro $group {
          dict set expected $macro east
        }
      }
      fakeram_256x64 {
        foreach macro $group {
          dict set expected $macro west
        }
      }
      fakeregfile_64x64 {
        set pairs {}
        foreach macro $group {
          regsub {[./][^./]+[./][^./]+$} [plain_name $macro] "" owner
          dict lappend pairs $owner $macro
        }
        dict for {owner pair} $pairs {
          if { [llength $pair] != 2 } {
            error "$owner has [llength $pair] register-file banks, not 2"
          }
          lassign $pair west east
          if { [[$west getBBox] yMin] != [[$east getBBox] yMin] } {
            lappend offenders "$owner banks are not side by side"
          }
          dict set expected $west east
          dict set expected $east west
        }
      }
      default {
        error "macro $master has no place in the plan"
      }
    }
  }
  dict for {macro side} $expected {
    set found [pin_side $macro]
    if { $found != $side } {
      lappend offenders "[plain_name $macro] ([$macro getOrient]) faces $found, not $side"
    }
  }
  if { [llength $offenders] } {
    return [list FAIL "[llength $offenders] of [llength $macros] macros: [join $offenders {; }]"]
  }
  list PASS "[llength $macros] macros face their logic"
}

# rectangle difference, for channel coverage
proc subtract { pieces cut } {
  lassign $cut cut_left cut_bottom cut_right cut_top
  set left_over {}
  foreach piece $pieces {
    lassign $piece left bottom right top
    if { $cut_left >= $right || $cut_right <= $left || $cut_bottom >= $top || $cut_top <= $bottom } {
      lappend left_over $piece
      continue
    }
    if { $cut_left > $left } {
      lappend left_over [list $left $bottom $cut_left $top]
    }
    if { $cut_right < $right } {
      lappend left_over [list $cut_right $bottom $right $top]
    }
    set middle_left [expr { max($left, $cut_left) }]
    set middle_right [expr { min($right, $cut_right) }]
    if { $cut_bottom > $bottom } {
      lappend left_over [list $middle_left $bottom $middle_right $cut_bottom]
    }
    if { $cut_top < $top } {
      lappend left_over [list $middle_left $cut_top $middle_right $top]
    }
  }
  return $left_over
}

proc overlaps { a b } {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  expr { $a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top }
}

# macro spacing
# Between two macros, or a macro and the core edge, a channel is flush (too
# narrow for a site), at least 14 um wide, or covered by hard placement
# blockages, because shorter rows get no taps.
rule spacing {
  set minimum 14.0
  set site [lindex [[lindex [$block getRows] 0] getSite] 0]
  set flush_x [expr { [um [$site getWidth]] - 0.001 }]
  set flush_y [expr { [um [$site getHeight]] - 0.001 }]
  set blocked {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend blocked [box_um [$blockage getBBox]]
    }
  }
  set boxes {}
  foreach macro $macros {
    dict set boxes $macro [box_um [$macro getBBox]]
  }

  # channels of each macro toward the core edge and toward its neighbours
  set channels {}
  dict for {macro box} $boxes {
    lassign $box left bottom right top
    set name [plain_name $macro]
    lappend channels [list "$name to the west edge" $core_left $bottom $left $top x]
    lappend channels [list "$name to the east edge" $right $bottom $core_right $top x]
    lappend channels [list "$name to the south edge" $left $core_bottom $right $bottom y]
    lappend channels [list "$name to the north edge" $left $top $right $core_top y]
    dict for {other other_box} $boxes {
      lassign $other_box other_left other_bottom other_right other_top
      set low [expr { max($bottom, $other_bottom) }]
      set high [expr { min($top, $other_top) }]
      if { $other_left >= $right && $high > $low } {
        lappend channels [list "$name to [plain_name $other]" $right $low $other_left $high x]
      }
      set low [expr { max($left, $other_left) }]
      set high [expr { min($right, $other_right) }]
      if { $other_bottom >= $top && $high > $low } {
        lappend channels [list "$name to [plain_name $other]" $low $top $high $other_bottom y]
      }
    }
  }

  set narrow 0
  set offenders {}
  foreach channel $channels {
    lassign $channel label left bottom right top axis
    set gap [expr { $axis == "x" ? $right - $left : $top - $bottom }]
    if { $gap < ($axis == "x" ? $flush_x : $flush_y) || $gap > $minimum - 0.005 } {
      continue
    }
    set between 0
    dict for {macro box} $boxes {
      if { [overlaps $box [list $left $bottom $right $top]] } {
        set between 1
      }
    }
    if { $between } {
      continue
    }
    incr narrow
    set open [list [list $left $bottom $right $top]]
    foreach box $blocked {
      set open [subtract $open $box]
    }
    set room 0
    foreach piece $open {
      lassign $piece piece_left piece_bottom piece_right piece_top
      if { $piece_right - $piece_left > $flush_x && $piece_top - $piece_bottom > $flush_y } {
        set room 1
      }
    }
    if { $room } {
      lappend offenders [format "%s, %.2f um, open" $label $gap]
    }
  }
  if { [llength $offenders] } {
    return [list FAIL "[llength $offenders] channels under 14 um are open: [join $offenders {; }]"]
  }
  list PASS "every macro flush or 14 um clear, $narrow narrower channels blocked"
}

# halo
# The flow's tapcell call cuts rows within the halo of every macro, so no
# cell may stand closer than that.
rule halo {
  if { ![regexp {\ntapcell\s[^\n]*-halo_width_x\s+([0-9.]+)} $flow_text -> halo_x]
       || ![regexp {\ntapcell\s[^\n]*-halo_width_y\s+([0-9.]+)} $flow_text -> halo_y] } {
    error "the flow sets no tapcell halo"
  }
  if { $halo_x <= 0 || $halo_y <= 0 } {
    return [list FAIL "halo of $halo_x x $halo_y um"]
  }
  set boxes {}
  foreach macro $macros {
    dict set boxes $macro [box_um [$macro getBBox]]
  }
  set inside {}
  foreach cell $cells {
    if { ![$cell isPlaced] } {
      continue
    }
    set cell_box [box_um [$cell getBBox]]
    dict for {macro box} $boxes {
      lassign $box left bottom right top
      set grown [list [expr { $left - $halo_x + 0.001 }] [expr { $bottom - $halo_y + 0.001 }] \
        [expr { $right + $halo_x - 0.001 }] [expr { $top + $halo_y - 0.001 }]]
      if { [overlaps $cell_box $grown] } {
        lappend inside "[plain_name $cell] at [plain_name $macro]"
      }
    }
  }
  if { [llength $inside] } {
    return [list FAIL "[llength $inside] cells inside the $halo_x x $halo_y um halo: [join [lrange $inside 0 4] {; }]"]
  }
  list PASS "$halo_x x $halo_y um around [llength $macros] macros, no cell inside"
}

# pin sides
# Ingress pins are on the south edge, egress on the east, the register port
# on the north and scan on the west. The core clock enters at the south-west
# corner, within a tenth of the die's width or height of it.
rule pins {
  lassign $die die_left die_bottom die_right die_top
  set sides {in_* south out_* east cfg_* north clk_cfg north rst_cfg_n north scan_* west}
  set offenders {}
  set checked 0
  set clock_place "no clk_core"
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { ![llength [$bterm getBPins]] } {
      lappend offenders "$name has no pin"
      continue
    }
    lassign [box_um [$bterm getBBox]] left bottom right top
    set edges {}
    if { $left <= $die_left + 0.001 } {
      lappend edges west
    }
    if { $right >= $die_right - 0.001 } {
      lappend edges east
    }
    if { $bottom <= $die_bottom + 0.001 } {
      lappend edges south
    }
    if { $top >= $die_top - 0.001 } {
      lappend edges north
    }
    if { $name == "clk_core" } {
      incr checked
      set along_south [expr { $left - $die_left }]
      set along_west [expr { $bottom - $die_bottom }]
      set clock_place [format "clk_core at %.1f, %.1f um" $left $bottom]
      if { !("south" in $edges && $along_south <= 0.1 * ($die_right - $die_left))
           && !("west" in $edges && $along_west <= 0.1 * ($die_top - $die_bottom)) } {
        lappend offenders "$clock_place, not at the south-west corner"
      }
      continue
    }
    foreach {pattern side} $sides {
      if { [string match $pattern $name] } {
        incr checked
        if { $side ni $edges } {
          lappend offenders "$name on [expr { [llength $edges] ? [join $edges /] : {no edge} }], not $side"
        }
        break
      }
    }
  }
  if { $clock_place == "no clk_core" } {
    lappend offenders "no clk_core pin"
  }
  if { [llength $offenders] } {
    return [list FAIL "[llength $offenders] of $checked pins: [join [lrange $offenders 0 9] {; }]"]
  }
  list PASS "$checked pins on their sides, $clock_place"
}

# routing layers
# Signals stay on M7 and below, since M8 and M9 carry the supply mesh.
rule layers {
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set named {}
  foreach option {signal clock} {
    foreach {-> low high} [regexp -all -inline -- "set_routing_layers\[^\n\]*-$option\\s+(\\w+)-(\\w+)" $flow_text] {
      lappend named $high
    }
  }
  foreach {-> layer} [regexp -all -inline -- {-(?:top|max)_routing_layer\s+(\w+)} $flow_text] {
    lappend named $layer
  }
  if { ![llength $named] } {
    error "the flow sets no routing layers"
  }
  set offenders {}
  foreach layer [lsort -unique $named] {
    set found [$tech findLayer $layer]
    if { $found == "NULL" || [$found getRoutingLevel] > $top_level } {
      lappend offenders "the flow routes up to $layer"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND} } {
          lappend offenders "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if { [$block getMaxRoutingLayer] > $top_level } {
    lappend offenders "the database routes up to level [$block getMaxRoutingLayer]"
  }
  if { [llength $offenders] } {
    return [list FAIL [join [lrange $offenders 0 9] {; }]]
  }
  list PASS "signal layers up to [lindex [lsort -unique $named] end] in the flow, pins at M7 or below"
}

# scan chains
# The flow's scan plan shares the placed design's scan flops out to at most
# 16 chains, within 10% of each other in length, each with its own ports.
rule chains {
  source [file join $flow_dir scan_plan.tcl]
  set flops 0
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      incr flops
    }
  }
  if { !$flops } {
    error "the database holds no scan flop"
  }
  set lengths [chain_lengths $flops $chain_count]
  set offenders {}
  if { $chain_count < 1 || $chain_count > 16 } {
    lappend offenders "$chain_count chains (at most 16)"
  }
  if { [llength $lengths] != $chain_count } {
    lappend offenders "[llength $lengths] lengths for $chain_count chains"
  }
  if { [tcl::mathop::+ {*}$lengths] != $flops } {
    lappend offenders "lengths add up to [tcl::mathop::+ {*}$lengths] of $flops flops"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr { $shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0 }]
  if { $spread > 10.0 } {
    lappend offenders [format "lengths %d to %d, %.1f%% over the shortest" $shortest $longest $spread]
  }
  for { set index 0 } { $index < $chain_count } { incr index } {
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      if { [$block findBTerm $port] == "NULL" } {
        lappend offenders "no port $port"
      }
    }
  }
  if { [llength $offenders] } {
    return [list FAIL [join [lrange $offenders 0 4] {; }]]
  }
  list PASS [format "%d chains of %d to %d of %d scan flops (%.1f%% over the shortest, within 10%%), each with its ports" \
    $chain_count $shortest $longest $flops $spread]
}

# cell overlap
rule overlap {
  set boxes {}
  foreach macro $macros {
    dict set boxes $macro [box_um [$macro getBBox]]
  }
  set offenders {}
  set placed 0
  foreach cell $cells {
    if { ![$cell isPlaced] } {
      continue
    }
    incr placed
    set cell_box [box_um [$cell getBBox]]
    dict for {macro box} $boxes {
      if { [overlaps $cell_box $box] } {
        lappend offenders "[plain_name $cell] on [plain_name $macro]"
      }
    }
  }
  if { [llength $offenders] } {
    return [list FAIL "[llength $offenders] cells on macros: [join [lrange $offenders 0 4] {; }]"]
  }
  list PASS "none of $placed placed cells on a macro"
}

finish
