# Clock slew at TT on the extracted wires, for the post-route stage
# The specification allows 60 ps of clock slew at TT. The tree stage sizes
# the clock drivers on estimated wires, and a routed clock net can come out
# slower: run 020's routed 1.2 layout had 5 flop clock pins at 61.8 ps behind
# one cloned clock gate with 16 flops. These procedures find the clock
# drivers whose sinks see more than a bound at TT and give each the next
# larger size of its cell. They need a session with the typical corner, the
# constraints and the extracted parasitics loaded.

# next larger size of each clock driver, as a dict
# Every clock gate and buffer of the cell library has an entry but the two
# largest, ICGx8DC and BUFx24, so the tree's own sizes are covered too. A
# DC gate steps to the next plain gate that drives more.
set clock_driver_ladder {
  ICGx1 ICGx2 ICGx2 ICGx3 ICGx2p67DC ICGx3 ICGx3 ICGx4 ICGx4 ICGx5 ICGx4DC ICGx5
  ICGx5 ICGx6p67DC ICGx5p33DC ICGx6p67DC ICGx6p67DC ICGx8DC
  BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx4f BUFx5 BUFx5 BUFx6f BUFx6f BUFx8
  BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24
}
set clock_driver_tops {ICGx8DC BUFx24}

# ladder against the library
# Each clock gate or buffer master that the library holds must have a larger
# size or be the largest of its kind.
proc check_clock_driver_ladder { } {
  set missing {}
  foreach lib [get_libs *] {
    foreach cell [get_lib_cells -quiet [get_name $lib]/*] {
      set name [get_name $cell]
      if { ![regexp {^((?:ICG|BUF)[A-Za-z0-9]+)_ASAP7_75t_[A-Z]+$} $name - size] } {
        continue
      }
      if { $size in $::clock_driver_tops } {
        continue
      }
      if { ![dict exists $::clock_driver_ladder $size] } {
        lappend missing $size
      } elseif { [[ord::get_db] findMaster [regsub $size $name [dict get $::clock_driver_ladder $size]]] == "NULL" } {
        lappend missing "$size to [dict get $::clock_driver_ladder $size]"
      }
    }
  }
  if { [llength $missing] } {
    utl::error FLW 214 "The clock driver ladder lacks [join [lsort -unique $missing] {, }]."
  }
}

# worst rise or fall slew of a pin at TT, in ps
proc tt_slew { pin } {
  sta::redirect_string_begin
  report_slews -corner typical $pin
  set text [sta::redirect_string_end]
  set worst ""
  foreach {- low high} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
    if { $worst == "" || $high > $worst } {
      set worst $high
    }
  }
  if { $worst == "" } {
    utl::error FLW 210 "No slew at TT for [get_full_name $pin]: $text"
  }
  return $worst
}

# clock nets whose worst sink slew at TT is over bound_ps, as
# {net driver_instance worst_ps} lists, worst first; the sinks are the
# clock pins of flops, clock gates and macros, as sign-off counts them
proc clock_slew_misses { bound_ps } {
  set block [ord::get_db_block]
  set misses {}
  set sinks 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver NULL
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        continue
      }
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] != "CLOCK" } {
        continue
      }
      incr sinks
      set pin [get_pins -quiet [$iterm getName]]
      if { [llength $pin] != 1 } {
        utl::error FLW 212 "No timing pin for [$iterm getName]."
      }
      set slew [tt_slew $pin]
      if { $slew > $worst } {
        set worst $slew
      }
    }
    if { $worst > $bound_ps } {
      lappend misses [list $net $driver $worst]
    }
  }
  if { $sinks == 0 } {
    utl::error FLW 211 "No clock net has a sink."
  }
  return [lsort -real -decreasing -index 2 $misses]
}

# the next larger master of a clock driver, or NULL
proc larger_clock_driver { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $name - size flavour] } {
    return NULL
  }
  if { ![dict exists $::clock_driver_ladder $size] } {
    return NULL
  }
  return [[ord::get_db] findMaster [dict get $::clock_driver_ladder $size]_ASAP7_75t_$flavour]
}
