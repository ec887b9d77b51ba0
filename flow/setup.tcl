# kit views, corners and wire models shared by every OpenROAD stage

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

source $platform/liberty_suppressions.tcl

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# timing views
# The macros ship a typical view only, so the same file serves every corner.
# Stages up to the clock tree time the slow and fast corners. A stage that
# sets flow_corners before it sources this file gets those corners instead.
if { ![info exists flow_corners] } {
  set flow_corners {slow fast}
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# settings once a design is loaded
proc design_setup { } {
  global platform

  # cells kept from repair
  # The fractional drives crowd pin access, DFFHQx4 has no scan twin, and
  # the clock gates stay as the RTL placed them.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}

  # wire models and routing layers
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25

  read_constraints $::env(SDC_FILE)
}

# clock domain
# A clock pin is followed back through buffers, inverters and clock gates to
# the port that drives it, because the tree builder gives its nets names of
# its own.
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 50 } { incr depth } {
    set ports [$net getBTerms]
    if { [llength $ports] } {
      return [[lindex $ports 0] getName]
    }
    set inst NULL
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set inst [$pin getInst]
        break
      }
    }
    if { $inst == "NULL" } {
      break
    }
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# constraints
# Every object the SDC names must exist, so a warning of a name that
# matches nothing stops the stage. read_sdc adds to the constraints already
# read, and a mode read after another would keep its exceptions, so the
# timer's constraints are cleared first.
# The installation's at_mean_arrival refuses a second input delay on a port
# that had one with a reference pin, and keeps that record outside the
# timer, so the record is cleared with the timer.
proc clear_constraints { } {
  if { [info exists ::constraints_read] } {
    sta::clear_sta
    if { [info exists ::clock_arrival::referenced] } {
      set ::clock_arrival::referenced {}
    }
    unset ::constraints_read
  }
}

proc read_constraints { sdc } {
  clear_constraints
  set ::constraints_read $sdc
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if { [regexp {not found\.|no valid objects} $messages] } {
    utl::error FLW 1 "$sdc names objects that the design lacks."
  }
}

# constraints on the wires
# The SDC ties the port budgets to the register nearest the mean clock
# arrival, taken from the arrivals that the timer has when it is read, so
# the wires come first: placement or global_routing estimates, or a SPEF
# read at every corner. Loads that the SDC sets are timed wrongly until the
# parasitics are read again, so they follow once more.
proc load_wires { wires } {
  if { $wires in {placement global_routing} } {
    estimate_parasitics -$wires
  } else {
    foreach corner $::flow_corners {
      read_spef -corner $corner $wires
    }
  }
}

proc constraints_on_wires { sdc wires } {
  clear_constraints
  set ::clock_tree_built 1
  load_wires $wires
  read_constraints $sdc
  load_wires $wires
}

# signal wires fitted to this block's extraction
# Global route and later stages take them. The clock tree stage keeps the
# platform's values, to which its balancing is tuned.
proc use_fitted_wires { } {
  source [file join $::flow_dir wire_rc.tcl]
  utl::info FLW 160 "Signal wire values are those fitted to extraction in flow/wire_rc.tcl."
}

# slack of one mode at every corner
proc report_corners { stage mode } {
  foreach corner $::flow_corners {
    utl::info FLW 161 [format "%s, %s, %s: setup WNS %.2f ps, TNS %.1f ps, hold WNS %.2f ps, TNS %.1f ps." \
      $stage $mode $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# endpoints of one corner under a slack, worst first, as name and slack
proc endpoints_under { delay corner limit } {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
    -group_path_count 50 -endpoint_path_count 1] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return [lsort -real -index 1 $endpoints]
}

# routed timing of both modes at every corner
# Each mode is read on the given SPEF, its slack reported, and its worst
# endpoints written under the stage's name. The result lists the figures that
# are under 0 for setup or under hold_margin for hold, each as mode, corner,
# check, slack and the endpoints under that bound while the mode is loaded.
proc time_routed { stage spef hold_margin } {
  set misses {}
  foreach mode {func shift} {
    constraints_on_wires constraints/$mode.sdc $spef
    report_corners $stage $mode
    foreach corner $::flow_corners {
      set name $::env(FLOW_REPORTS)/[string map {" " _} [string tolower $stage]]_${mode}_$corner
      report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
        -format end > ${name}_setup_endpoints.txt
      report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
        -format end > ${name}_hold_endpoints.txt
      report_checks -path_delay max -corner $corner -fields {slew capacitance fanout} > ${name}_setup_path.txt
      report_checks -path_delay min -corner $corner -fields {slew capacitance fanout} > ${name}_hold_path.txt
      set setup [worst_slack -max -corner $corner]
      set hold [worst_slack -min -corner $corner]
      if { $setup < 0 } {
        lappend misses [list $mode $corner setup $setup [endpoints_under max $corner 0]]
      }
      if { $hold < $hold_margin } {
        lappend misses [list $mode $corner hold $hold [endpoints_under min $corner $hold_margin]]
      }
    }
  }
  return $misses
}
