source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_BUILD)/3_spares.odb
design_setup
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# clock wires
# Clock nets route on M5 to M7, and the tree is sized for M5's resistance
# rather than the platform's mean clock wire, which is more than twice it.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# net behind any buffers
proc buffered_from { net } {
  set driver [driver_of $net]
  while { $driver != "" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  return $net
}

proc clock_gates { } {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  return $gates
}

# nested clock gates
# A gate behind another gate takes the outer gate's clock instead, and its
# enable is ANDed with the outer gate's. Both latch their enables while the
# clock is low, so the gated clock is the same, with one gate in its path.
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set nested 1
while { $nested } {
  set nested 0
  foreach gate [clock_gates] {
    set driver [driver_of [[$gate findITerm CLK] getNet]]
    if { $driver == "" || ![string match ICG* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set outer [$driver getInst]
    if { [buffered_from [[$outer findITerm SE] getNet]] != [buffered_from [[$gate findITerm SE] getNet]] } {
      utl::error FLW 40 "[$gate getName] and [$outer getName] have different test enables."
    }
    set name [$gate getName]
    set and [odb::dbInst_create $block $and_master ${name}_and]
    set location [$gate getLocation]
    $and setLocation [lindex $location 0] [lindex $location 1]
    $and setPlacementStatus PLACED
    [$and findITerm A] connect [[$outer findITerm ENA] getNet]
    [$and findITerm B] connect [[$gate findITerm ENA] getNet]
    set enable [odb::dbNet_create $block ${name}_enable]
    [$and findITerm Y] connect $enable
    [$gate findITerm ENA] disconnect
    [$gate findITerm ENA] connect $enable
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$outer findITerm CLK] getNet]
    utl::info FLW 41 "[$gate getName] now takes the clock of [$outer getName]."
    set nested 1
  }
}

# clock gates at the leaves
# A gate that clocks more than a leaf's worth of flops is cloned, one clone
# for each cluster of nearby flops, and one for each macro it clocks. Each
# clone then stands where a leaf buffer would, so gated and free flops sit
# at the same depth of one tree. The clones share the gate's enable.
set cluster_limit 20
set cluster_diameter [expr { 20 * $dbu }]
set gate_master [$db findMaster ICGx3_ASAP7_75t_L]
set macro_gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]

proc clusters { sinks limit diameter } {
  if { [llength $sinks] <= 1 } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 0]
    lappend ys [lindex $sink 1]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set count [expr { int(ceil(double([llength $sinks]) / $limit)) }]
  if { $count <= 1 } {
    if { max($width, $height) <= $diameter } {
      return [list $sinks]
    }
    set count 2
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set first [expr { ($count / 2) * [llength $sinks] / $count }]
  return [concat \
    [clusters [lrange $sorted 0 [expr { $first - 1 }]] $limit $diameter] \
    [clusters [lrange $sorted $first end] $limit $diameter]]
}

set clones 0
set macro_gates {}
foreach gate [clock_gates] {
  set output [[$gate findITerm GCLK] getNet]
  set flops {}
  set macros [dict create]
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      set box [$iterm getBBox]
      dict lappend macros $iterm [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
    } else {
      lappend flops [list {*}[centre $inst] $iterm]
    }
  }
  $gate swapMaster $gate_master
  if { [llength [clusters $flops $cluster_limit $cluster_diameter]] == 1 && [dict size $macros] == 0 } {
    continue
  }

  # A macro clock pin loads a gate like twenty-five flops, so each pin gets
  # a clone of its own, the strongest gate of the kit.
  set groups {}
  if { [llength $flops] } {
    foreach group [clusters $flops $cluster_limit $cluster_diameter] {
      lappend groups [list $gate_master $group]
    }
  }
  foreach macro [dict keys $macros] {
    lappend groups [list $macro_gate_master [dict get $macros $macro]]
  }
  set index 0
  foreach entry $groups {
    lassign $entry master group
    if { $index == 0 } {
      set clone $gate
      $clone swapMaster $master
    } else {
      set clone [odb::dbInst_create $block $master [$gate getName]_clone_$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_clone_$index]
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    $clone setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $clone setPlacementStatus PLACED
    if { $master == $macro_gate_master } {
      lappend macro_gates $clone
    }
    incr index
  }
}
utl::info FLW 42 "$clones clock gate clones added."
global_connect

# scan enable at the clones
# Every clone takes its gate's test enable, so one enable net can reach
# fifty gates across two tiles, and its far end then misses the slew limit
# once routed. Each group of up to eight nearby gates gets its own buffer,
# and repair_design builds the levels above them.
set enable_master [$db findMaster BUFx4f_ASAP7_75t_L]
set enable_nets [dict create]
foreach gate [clock_gates] {
  dict lappend enable_nets [[$gate findITerm SE] getNet] [$gate findITerm SE]
}
set enable_buffers 0
dict for {net pins} $enable_nets {
  if { [llength $pins] <= 8 } {
    continue
  }
  set sinks {}
  foreach pin $pins {
    lappend sinks [list {*}[centre [$pin getInst]] $pin]
  }
  foreach group [clusters $sinks 8 [expr { 15 * $dbu }]] {
    set name scan_enable_buffer_[incr enable_buffers]
    set buffer [odb::dbInst_create $block $enable_master $name]
    set fresh [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fresh
    set x 0
    set y 0
    foreach sink $group {
      set pin [lindex $sink 2]
      $pin disconnect
      $pin connect $fresh
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 52 "$enable_buffers scan enable buffers before the clock gates."
global_connect

# enables and legal places
# The clones load the enables and scan_en, whose case is lifted so that
# their nets are repaired too. Slew is held 30% under the limit, because
# routed wires on these long nets came out slower than the estimates.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement

# ungated macro clock pins
# The tree builder gives macros a tree of their own, which lands them far
# from the flops' arrival. Macros clocked straight from a port come off the
# clock here and are hung on the gates' tree once it stands.
set ungated_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set clock_iterms {}
  foreach lib_pin [get_lib_pins -quiet */[$master getName]/*] {
    if { ![get_property $lib_pin is_register_clock] } {
      continue
    }
    set iterm [$inst findITerm [get_name $lib_pin]]
    if { $iterm == "NULL" || $iterm in $clock_iterms } {
      continue
    }
    if { [$iterm getNet] == "NULL" } {
      utl::error FLW 43 "[$inst getName] has its clock pin [get_name $lib_pin] unconnected."
    }
    lappend clock_iterms $iterm
  }
  if { ![llength $clock_iterms] } {
    utl::error FLW 45 "[$inst getName] has no clock pin in its Liberty."
  }
  if { ![llength [[[lindex $clock_iterms 0] getNet] getBTerms]] } {
    continue
  }
  foreach iterm $clock_iterms {
    $iterm disconnect
  }
  lappend ungated_macros [list $inst $clock_iterms]
}
utl::info FLW 46 "[llength $ungated_macros] ungated macros taken off the clock nets."

# Repair left a buffer on each long clock port net. The tree builder makes
# its own root, so the port drives the net behind that buffer again.
foreach port {clk_core clk_cfg} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach load [$output getITerms] {
      $load disconnect
      $load connect $net
    }
    odb::dbNet_destroy $output
  }
}

# tree
# Only the two clock nets get a tree. The gates' own nets are each a leaf
# cluster already, driven by the gate itself. The builder counts the gates
# as macros, whose stock clusters of four gave the tree six levels.
clock_tree_synthesis \
  -clk_nets {clk_core clk_cfg} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -macro_clustering_size 16 \
  -macro_clustering_max_diameter 30 \
  -repair_clock_nets

set flop_gates {}
foreach gate [clock_gates] {
  if { $gate ni $macro_gates } {
    lappend flop_gates $gate
  }
}
# ungated macros on the tree
# An ungated macro gets a buffer beside the nearest flop gate on clk_core,
# fed from that gate's clock, so that it sits at the gates' depth. Only the
# register port's gates are on clk_cfg.
set core_gates {}
set cfg_gates {}
foreach gate $flop_gates {
  set port [clock_port [$gate findITerm CLK]]
  if { $port == "clk_core" } {
    lappend core_gates $gate
  } elseif { $port == "clk_cfg" && [string match u_cfg_port.* [$gate getName]] } {
    lappend cfg_gates $gate
  } else {
    utl::error FLW 57 "Clock gate [$gate getName] is clocked from '$port', not from clk_core or the register port's clk_cfg."
  }
}
if { ![llength $core_gates] } {
  utl::error FLW 58 "No flop clock gate is on clk_core."
}
set cfg_names {}
foreach gate $cfg_gates {
  lappend cfg_names [$gate getName]
}
utl::info FLW 59 "[llength $cfg_gates] clock gates on clk_cfg are skipped for the ungated macros: [join [lsort $cfg_names] {, }]."
set macro_drivers $macro_gates
set macro_buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach entry $ungated_macros {
  lassign $entry inst clock_iterms
  set pin_box [[lindex $clock_iterms 0] getBBox]
  set best ""
  set best_distance 1e18
  foreach gate $core_gates {
    set gate_box [$gate getBBox]
    set distance [expr { abs([$gate_box xMin] - [$pin_box xMin]) + abs([$gate_box yMin] - [$pin_box yMin]) }]
    if { $distance < $best_distance } {
      set best $gate
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master clock_macro_buffer_$index]
  set location [$best getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm CLK] getNet]
  set net [odb::dbNet_create $block clock_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $clock_iterms {
    $iterm connect $net
  }
  lappend macro_drivers $buffer
  incr index
}
global_connect

# LVT clock buffers
# Long-wire repair inside the tree builder may pick any flavour. Every
# buffer of the tree is LVT.
foreach port {clk_core clk_cfg} {
  set queue [list [[$block findBTerm $port] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [$iterm isOutputSignal] || ![string match BUF* $master_name] } {
        continue
      }
      if { [regsub {_ASAP7_75t_(R|SL)$} $master_name _ASAP7_75t_L lvt_name] } {
        $inst swapMaster [$db findMaster $lvt_name]
      }
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend queue $output
      }
    }
  }
}

# sinks on the trunk
# The tree builder hangs a few flops straight on nets that also drive its
# buffers, whose long wires then give them a slow clock edge. They get a
# leaf buffer of their own.
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set trunk_leaves 0
foreach port {clk_core clk_cfg} {
  set queue [list [[$block findBTerm $port] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match BUF* $master_name] } {
        incr buffers
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend queue $output
        }
      } elseif { ![string match ICG* $master_name] } {
        lappend sinks $iterm
      }
    }
    if { !$buffers || ![llength $sinks] } {
      continue
    }
    set name clock_leaf_buffer_[incr trunk_leaves]
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set fresh [odb::dbNet_create $block ${name}_net]
    $fresh setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fresh
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [centre [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      $iterm disconnect
      $iterm connect $fresh
    }
    $buffer setLocation [expr { $x / [llength $sinks] }] [expr { $y / [llength $sinks] }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 53 "[llength $sinks] sinks of [$net getName] moved to $name."
  }
}
global_connect

# clock sinks and their leaf drivers
# A sink is a flop or latch clock pin, or a macro clock pin. Each is keyed
# by the cell that drives its net. The timer lists a register file's rclk but
# not its wclk among the register clock pins, so every macro pin that its
# Liberty marks as a clock is added. In run 012 the sixteen wclk pins were
# left out of the balance and arrived up to 50 ps ahead of every flop.
proc clock_leaves { } {
  set pins [sta::all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    foreach lib_pin [get_lib_pins -quiet */[$master getName]/*] {
      if { ![get_property $lib_pin is_clock] } {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[get_name $lib_pin]]
      if { $pin != "" && $pin != "NULL" && $pin ni $pins } {
        lappend pins $pin
      }
    }
  }
  set leaves [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if { $driver == "" } {
      continue
    }
    dict lappend leaves [$driver getInst] $pin
  }
  return $leaves
}

# slow leaves
# The limit is 60 ps at the typical corner. A gate-driven edge is about 1.45
# times slower at SS, and routed leaves came out up to 16% slower than these
# estimates, so every leaf driver whose sinks see more than 65 ps here is
# upsized, which leaves about 12 ps for the routed wires.
set stronger {
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set_propagated_clock [all_clocks]
for { set round 0 } { $round < 3 } { incr round } {
  estimate_parasitics -placement
  set upsized 0
  dict for {driver pins} [clock_leaves] {
    set worst 0
    foreach pin $pins {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
    set master_name [[$driver getMaster] getName]
    if { $worst > 65 && [dict exists $stronger $master_name] } {
      $driver swapMaster [$db findMaster [dict get $stronger $master_name]]
      incr upsized
    }
  }
  utl::info FLW 54 "$upsized leaf drivers upsized for clock slew."
  if { !$upsized } {
    break
  }
}

# free flops against gated flops
# The tree builder balances the gates' clock inputs against the flops that
# no gate drives, but leaves out the gates' own delay. The leaf balance
# below closes that gap leaf by leaf, so it is only reported here.
proc core_clocked { pin } {
  foreach clock [get_property [sta::find_pin $pin] clocks] {
    if { [get_name $clock] == "clk_core" } {
      return 1
    }
  }
  return 0
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property [sta::find_pin $pin] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set free_pins {}
set gated_pins {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst getName]/CLK
  if { ![core_clocked $pin] } {
    continue
  }
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if { $driver == "" } {
    utl::error FLW 49 "[$inst getName] is clocked straight from a port."
  }
  if { [string match ICG* [[[$driver getInst] getMaster] getName]] } {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}
utl::info FLW 50 "[llength $gated_pins] gated and [llength $free_pins] free flops."
utl::info FLW 48 [format "Gated flops are clocked %.1f ps after free flops." \
  [expr { [mean_arrival $gated_pins] - [mean_arrival $free_pins] }]]

# macros ahead of the flops
# A macro that is clocked after the gated flops' mean takes its clock from
# one level further up the tree, some 25 ps earlier. That eases hold at its
# inputs and the read path out of it, within the skew limit.
estimate_parasitics -placement
set flop_mean [mean_arrival $gated_pins]
set early 0
foreach driver $macro_drivers {
  if { [string match ICG* [[$driver getMaster] getName]] } {
    set input [$driver findITerm CLK]
    set output GCLK
  } else {
    set input [$driver findITerm A]
    set output Y
  }
  set arrival 0
  foreach load [[[$driver findITerm $output] getNet] getITerms] {
    if { ![$load isOutputSignal] } {
      set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
      set arrival [expr { max($arrival, [get_property $pin arrival_max_rise]) }]
    }
  }
  set feeder [driver_of [$input getNet]]
  if { $arrival > $flop_mean && $feeder != "" && [string match BUF* [[[$feeder getInst] getMaster] getName]] } {
    $input disconnect
    $input connect [[[$feeder getInst] findITerm A] getNet]
    incr early
  }
}
utl::info FLW 51 "$early of [llength $macro_drivers] macros take their clock one level up the tree."
global_connect

# leaf balance
# The builder's leaves spread over about 95 ps at SS, more than the 80 ps
# that the skew limit allows with the macros. Each leaf whose sinks arrive
# more than 40 ps before the latest leaf gets a buffer ahead of its clock
# input, a round at a time. The routed tree kept these differences to within
# 20 ps, which leaves the routed skew near 60 ps.
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set window 40.0
set pads 0
for { set round 0 } { $round < 6 } { incr round } {
  estimate_parasitics -placement
  set means [dict create]
  dict for {driver pins} [clock_leaves] {
    if { ![core_clocked [get_full_name [lindex $pins 0]]] } {
      continue
    }
    set sum 0.0
    foreach pin $pins {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    }
    dict set means $driver [expr { $sum / [llength $pins] }]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  utl::info FLW 55 [format "Leaf arrivals %.1f to %.1f ps." $earliest $latest]
  set padded 0
  dict for {driver mean} $means {
    if { $mean >= $latest - $window } {
      continue
    }
    set input [$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]]
    set name clock_pad_buffer_[incr pads]
    set buffer [odb::dbInst_create $block $pad_master $name]
    set fresh [odb::dbNet_create $block ${name}_net]
    $fresh setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $fresh
    [$buffer findITerm Y] connect $fresh
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr padded
  }
  utl::info FLW 56 "$padded leaves padded by one buffer."
  if { !$padded } {
    break
  }
}
global_connect

# constraints on the built tree
# Port budgets now count from the tree's mean arrival. Read on bare wires in
# run 012, the SDC took a register that the extracted wires put 9.0 ps late,
# and every input port's hold read 9.0 ps better than at sign-off.
constraints_on_wires $::env(SDC_FILE) placement
report_clock_skew
report_clock_latency -clocks clk_core > $reports/4_cts_latency.txt

# legal placement of the tree
detailed_placement

# timing repair at both corners
# The enable's case is lifted so that hold is repaired on the shift paths
# too. The kit's delay cells are freed for hold, which needs about two a
# macro input at the fast corner.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
source [file join [file dirname [info script]] delay_cells.tcl]
repair_port_hold 25 port_hold_cts
set_case_analysis 0 [get_ports scan_en]
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/4_cts_endpoints.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/4_cts_hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
report_design_area

write_db $::env(FLOW_BUILD)/4_cts.odb
