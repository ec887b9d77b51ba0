# Hold and delay cells of a database (CHECK_DB) by the kind of path that they delay

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL hold_classes not evaluated: no block in $::env(CHECK_DB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set extra_patterns {}
if { [info exists ::env(HOLD_NAMES)] } {
  set extra_patterns $::env(HOLD_NAMES)
}

# hold cells, found as scripts/hold_buffers.tcl finds them
proc is_hold_cell { inst } {
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {(^|[./])hold[0-9]+$} $name] || [regexp {^HB[0-9]xp67_} [[$inst getMaster] getName]] } {
    return 1
  }
  foreach pattern $::extra_patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_buffer { inst } {
  return [expr { [is_hold_cell $inst] || [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }]
}

# The loads behind a cell, through any chain of buffers, and whether a port
# lies at either end of that chain.
proc chain_ends { inst } {
  set kinds [dict create]
  set net [input_net $inst]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      dict set kinds port 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![is_buffer $driver] } {
      break
    }
    set net [input_net $driver]
  }
  set queue [list [output_net $inst]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [llength [$net getBTerms]] > 0 } {
      dict set kinds port 1
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [[$load getMaster] isBlock] } {
        dict set kinds macro 1
      } elseif { [is_buffer $load] } {
        lappend queue [output_net $load]
      } elseif { [string match SDF* [[$load getMaster] getName]] && $pin == "SI" } {
        dict set kinds scan 1
      } else {
        dict set kinds functional 1
      }
    }
  }
  return $kinds
}

# classes
# A cell counts once, in the first class that its chain reaches in the order
# ports, macro data inputs, scan path (Q to SI), other functional paths.
set classes {port macro scan functional}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold_cell $inst] } {
    continue
  }
  set kinds [chain_ends $inst]
  set class functional
  foreach candidate $classes {
    if { [dict exists $kinds $candidate] } {
      set class $candidate
      break
    }
  }
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr { $area($class) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  incr total
}
if { $total == 0 } {
  puts "FAIL hold_classes not evaluated: no hold cells in $::env(CHECK_DB)"
  exit 1
}

set labels {port "ports" macro "macro data inputs" scan "scan path, Q to SI" functional "other functional paths"}
puts "hold and delay cells of $::env(CHECK_DB) by class"
foreach class $classes {
  puts [format "%-24s %6d cells %8.1f um2" [dict get $labels $class] $count($class) $area($class)]
}
puts [format "%-24s %6d cells" "all" $total]
