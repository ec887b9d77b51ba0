# flop and macro pins that each of the hold ECO's cells reaches, by unit

set out $::env(ECO_BUILD)
read_db $out/6_final.odb
set block [ord::get_db_block]
set file [open $out/added_cells.txt]
set names {}
foreach line [split [string trim [read $file]] "\n"] {
  lappend names [lindex $line 0]
}
close $file

proc is_endpoint { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] == "BLOCK" || [$master isSequential] }]
}

set counts [dict create]
set far 0.0
set failed 0
foreach name $names {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::warn FLW 150 "$name is not in the database."
    incr failed
    continue
  }
  lassign [$inst getLocation] cx cy
  set ends [dict create]
  set seen [dict create]
  set front [list [[$inst findITerm Y] getNet]]
  while { [llength $front] != 0 && [dict size $seen] < 5000 } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { ![$iterm isInputSignal] || [dict exists $seen [$load getName]] } {
          continue
        }
        if { [is_endpoint $load] } {
          regexp {^([^.]+)} [$load getName] unit
          regsub -all {\\?\[[0-9]+\\?\]} $unit {[*]} unit
          set pin [[$iterm getMTerm] getName]
          regsub -all {\[[0-9]+\]} $pin {[*]} pin
          if { [[$load getMaster] getType] == "BLOCK" } {
            set pin "[[$load getMaster] getName]/$pin"
          }
          dict set ends "$unit $pin" 1
          lassign [$load getLocation] lx ly
          set distance [expr { (abs($lx - $cx) + abs($ly - $cy)) / 1000.0 }]
          if { $distance > $far } {
            set far $distance
          }
          continue
        }
        dict set seen [$load getName] 1
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  if { [llength $front] != 0 || [dict size $ends] == 0 } {
    utl::warn FLW 151 "$name: no flop or macro pin found within 5000 cells."
    incr failed
    continue
  }
  dict incr counts [join [lsort [dict keys $ends]] ", "]
}
foreach key [lsort [dict keys $counts]] {
  puts [format "%5d  %s" [dict get $counts $key] $key]
}
puts [format "cells %d, not traced %d, farthest pin %.1f um (Manhattan, cell origin to cell origin)" \
  [llength $names] $failed $far]
if { $failed != 0 } {
  exit 1
}
