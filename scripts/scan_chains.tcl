# Scan chains of the stitched database given by CHECK_DB or openroad -db

set chain_limit 16
set length_spread 10.0
set ports 16

set chain_file build/checks/scan_chains.txt
if { [info exists ::env(CHAIN_FILE)] } {
  set chain_file $::env(CHAIN_FILE)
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
  puts "FAIL scan not evaluated: no database (set CHECK_DB or give openroad -db)"
  exit 1
}

proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# clock domain
# A clock pin is traced back through buffers, inverters and clock gates to
# the port that feeds it. Anything else on the way leaves the domain
# unknown, which fails the domain rule.
set domain_of_net [dict create]
proc clock_domain { iterm } {
  global domain_of_net
  set net [$iterm getNet]
  set seen {}
  while { $net != "NULL" } {
    if { [dict exists $domain_of_net $net] } {
      set domain [dict get $domain_of_net $net]
      break
    }
    lappend seen $net
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      set domain [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if { $driver == "" || [llength $seen] > 100 } {
      set domain unknown
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      set domain unknown
      break
    }
  }
  if { $net == "NULL" } {
    set domain unknown
  }
  foreach visited $seen {
    dict set domain_of_net $visited $domain
  }
  return $domain
}

# next element of a chain
# From a net, the search passes through buffers and inverters and collects
# what can follow in a chain: a scan flop's SI, a lockup latch's D or a
# scan_out port. Other loads are functional and are passed over. The result
# is a list of {kind object inverted}.
proc chain_successors { net } {
  set found {}
  set queue [list [list $net 0]]
  set visited {}
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if { $net in $visited } {
      continue
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDF* $master_name] && $pin == "SI" } {
        lappend found [list flop $inst $inverted]
      } elseif { [regexp {^(DLL|DHL)} $master_name] && $pin == "D" } {
        lappend found [list latch $inst $inverted]
      } elseif { [regexp {^(BUF|HB)} $master_name] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend queue [list $output $inverted]
        }
      } elseif { [regexp {^INV} $master_name] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend queue [list $output [expr { !$inverted }]]
        }
      }
    }
  }
  return $found
}

# scan flops and synchroniser first stages
# The first stage of each two-flop synchroniser is the register named stage
# in its wrapper.
set scan_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
    if { [regexp {(^|\.)stage(\[[0-9]+\])?(\$.*)?$} [plain_name $inst]] } {
      lappend first_stages $inst
    }
  }
}
set on_chain [dict create]

# chains
set failures 0
set problems {}
set chains {}
for { set index 0 } { $index < $ports } { incr index } {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    lappend problems "scan_in\[$index\] missing or unconnected"
    continue
  }
  set elements {}
  set inverted 0
  set net [$port getNet]
  set end ""
  while 1 {
    set next [chain_successors $net]
    if { [llength $next] == 0 } {
      if { [llength $elements] } {
        lappend problems "chain $index breaks after [plain_name [lindex $elements end 1]]"
      }
      break
    }
    if { [llength $next] > 1 } {
      set names {}
      foreach item $next {
        lassign $item kind object
        lappend names [expr { $kind == "port" ? [$object getName] : [plain_name $object] }]
      }
      lappend problems "chain $index forks into [join [lrange $names 0 3] {, }]"
      break
    }
    lassign [lindex $next 0] kind object parity
    set inverted [expr { $inverted ^ $parity }]
    if { $kind == "port" } {
      set end [$object getName]
      break
    }
    if { [dict exists $on_chain $object] } {
      lappend problems "[plain_name $object] is reached again by chain $index"
      break
    }
    dict set on_chain $object $index
    set domain [clock_domain [$object findITerm CLK]]
    lappend elements [list $kind $object $domain $inverted]
    if { $kind == "flop" } {
      set output [$object findITerm QN]
      if { $output == "NULL" } {
        set output [$object findITerm Q]
      } else {
        set inverted [expr { !$inverted }]
      }
    } else {
      set output [$object findITerm Q]
    }
    set net [$output getNet]
    if { $net == "NULL" } {
      lappend problems "chain $index ends on [plain_name $object] with an open output"
      break
    }
  }
  if { ![llength $elements] } {
    continue
  }
  if { $end != "scan_out\[$index\]" } {
    if { $end != "" } {
      lappend problems "chain $index from scan_in\[$index\] ends at $end"
    }
    continue
  }
  lappend chains [list $index $elements $inverted]
}

# chain figures
set lengths {}
set crossings 0
set domain_faults {}
set sync_faults {}
foreach chain $chains {
  lassign $chain index elements
  set flops 0
  set last_domain ""
  set latched 0
  foreach element $elements {
    lassign $element kind object domain
    if { $kind == "latch" } {
      set latched 1
      continue
    }
    incr flops
    if { $domain == "unknown" } {
      lappend domain_faults "[plain_name $object] in chain $index has no traceable clock"
    } elseif { $last_domain != "" && $domain != $last_domain } {
      if { $latched } {
        incr crossings
      } else {
        lappend domain_faults "chain $index goes from $last_domain to $domain at [plain_name $object] without a lockup latch"
      }
    }
    set last_domain $domain
    set latched 0
    set last_flop $object
  }
  lappend lengths $flops
  if { $last_flop in $first_stages } {
    lappend sync_faults "chain $index ends on [plain_name $last_flop]"
  }
}

# chain file for the shift simulation
file mkdir [file dirname $chain_file]
set file [open $chain_file w]
puts $file "# generated by scripts/scan_chains.tcl from $database"
puts $file "# chain K flops N inverted P, then one line a cell from scan_in\[K\] to scan_out\[K\]"
foreach chain $chains length $lengths {
  lassign $chain index elements inverted
  puts $file "chain $index flops $length inverted $inverted"
  foreach element $elements {
    lassign $element kind object domain
    puts $file "  $kind [plain_name $object] [[$object getMaster] getName] $domain"
  }
}
close $file

# verdicts
puts "database $database"
foreach chain $chains length $lengths {
  lassign $chain index elements inverted
  set domains {}
  foreach element $elements {
    if { [lindex $domains end] != [lindex $element 2] } {
      lappend domains [lindex $element 2]
    }
  }
  puts [format "chain %2d %5d flops, %s, %s" $index $length [join $domains " > "] \
    [expr { $inverted ? "inverted at scan_out" : "true at scan_out" }]]
}
puts "chain file written to $chain_file"

proc verdict { pass line } {
  global failures
  if { $pass } {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr failures
  }
}

set count [llength $chains]
verdict [expr { ![llength $problems] }] \
  "scan_stitching [llength $problems] broken, forked or crossed chains in $database[expr { [llength $problems] ? ": [join [lrange $problems 0 4] {; }]" : "" }]"
verdict [expr { $count > 0 && $count <= $chain_limit }] \
  "scan_chains $count chains (at most $chain_limit) in $database"
if { $count == 0 } {
  foreach rule {scan_lengths scan_domains scan_synchronisers} {
    puts "FAIL $rule not evaluated: no chain in $database"
    incr failures
  }
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr { $shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0 }]
  verdict [expr { $spread <= $length_spread }] \
    [format "scan_lengths %d to %d flops, %.1f%% over the shortest (within %.0f%%) in %s" \
      $shortest $longest $spread $length_spread $database]
  verdict [expr { ![llength $domain_faults] }] \
    "scan_domains [llength $domain_faults] faults, $crossings crossings through lockup latches in $database[expr { [llength $domain_faults] ? ": [join [lrange $domain_faults 0 4] {; }]" : "" }]"
  if { [llength $first_stages] == 0 } {
    puts "FAIL scan_synchronisers not evaluated: no synchroniser first stage found by name in $database"
    incr failures
  } else {
    verdict [expr { ![llength $sync_faults] }] \
      "scan_synchronisers [llength $sync_faults] chains end on one of [llength $first_stages] synchroniser first stages in $database[expr { [llength $sync_faults] ? ": [join $sync_faults {; }]" : "" }]"
  }
}
set missing {}
foreach flop $scan_flops {
  if { ![dict exists $on_chain $flop] } {
    lappend missing [plain_name $flop]
  }
}

# flops without scan
# A plain flop is a miss too, except a spare (spare_*), which stays off the
# chains and is wired up only by a metal ECO.
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if { ![regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match spare_* [plain_name $inst]] } {
    incr spare_flops
  } else {
    lappend plain_flops [plain_name $inst]
  }
}
verdict [expr { [llength $scan_flops] > 0 && ![llength $missing] && ![llength $plain_flops] && ![llength $problems] }] \
  "scan_coverage [expr { [llength $scan_flops] - [llength $missing] }] of [llength $scan_flops] scan flops on one chain each,\
  [llength $plain_flops] other flops without scan, $spare_flops spare flops left off, in $database[expr { [llength $missing] ? ", off chain: [join [lrange $missing 0 4] {, }]" : "" }][expr { [llength $plain_flops] ? ", without scan: [join [lrange $plain_flops 0 4] {, }]" : "" }]"
exit [expr { $failures ? 1 : 0 }]
