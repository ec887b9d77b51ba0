# Per-net wire R, C and layer lengths of the signal nets of one database, as CSV

source [file join [file dirname [info script]] .. flow setup.tcl]

set database $::env(WIRE_RC_DB)
set csv $::env(WIRE_RC_CSV)
read_db $database
design_setup
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# parasitics
# The estimator keeps only a reduced model of each net, so its networks are
# written to a SPEF and read back for the resistor sums. The SPEF leaves out
# the capacitance at pin nodes, so the estimate's C is taken before.
set scene [sta::cmd_scene]
if { [info exists ::env(WIRE_RC_SPEF)] } {
  set side routed
  set spef $::env(WIRE_RC_SPEF)
} else {
  set side estimated
  estimate_parasitics -global_routing -spef_file [file rootname $csv].spef
  foreach net [get_nets *] {
    set estimated_cap([get_full_name $net]) [$net wire_capacitance $scene max]
  }
  set spef [file rootname $csv]_slow.spef
}
read_spef $spef

# layers by routing level
set tech [ord::get_db_tech]
set layers {}
for { set level 1 } { $level <= 7 } { incr level } {
  lappend layers [$tech findRoutingLayer $level]
}
set header "net,pins,res_ohm,cap_ff"
foreach layer $layers {
  append header ",length_[$layer getName]"
}
append header ",routed"
foreach layer [lrange $layers 0 end-1] {
  append header ",vias_[[$layer getUpperLayer] getName]"
}

# signal nets
# A net is a clock net when the database types it so or the timer finds a
# clock on one of its pins, which also takes in the port net before the tree.
set stream [open $csv w]
puts $stream "# wire_rc_data side=$side database=[file tail $database] spef=[file tail $spef]"
puts $stream $header
set written 0
set clocks 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if { $type in {POWER GROUND} } {
    continue
  }
  set clock [expr { $type == "CLOCK" }]
  foreach pin [get_pins -of_objects $net] {
    if { [sta::is_clock $pin] } {
      set clock 1
      break
    }
  }
  if { $clock } {
    incr clocks
    continue
  }

  set pins [expr { [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] }]
  set resistance [rsz::sum_parasitic_network_resist $net]
  set name [get_full_name $net]
  if { $side == "estimated" } {
    set capacitance [expr { $estimated_cap($name) * 1e15 }]
  } else {
    set capacitance [expr { [$net wire_capacitance $scene max] * 1e15 }]
  }
  set row [format "%s,%d,%.4f,%.6f" $name $pins $resistance $capacitance]
  # wire lengths and via counts, indexed by the layer's number
  if { $side == "estimated" } {
    set lengths [grt::route_layer_lengths $db_net]
  } elseif { [$db_net getWire] != "NULL" } {
    set lengths [drt::route_layer_lengths [$db_net getWire]]
  } else {
    set lengths {}
  }
  set routed 0
  foreach layer $layers {
    set length [lindex $lengths [$layer getNumber]]
    if { $length == "" } {
      set length 0
    }
    if { $length > 0 } {
      set routed 1
    }
    append row [format ",%.4f" [ord::dbu_to_microns $length]]
  }
  append row ",$routed"
  foreach layer [lrange $layers 0 end-1] {
    set count [lindex $lengths [[$layer getUpperLayer] getNumber]]
    append row ",[expr { $count == "" ? 0 : $count }]"
  }
  puts $stream $row
  incr written
}
close $stream

if { $written == 0 } {
  puts "FAIL wire_rc_data no signal nets in $database"
  exit 1
}
puts "PASS wire_rc_data $written signal nets of $database ($side, $clocks clock nets left out) in $csv"
