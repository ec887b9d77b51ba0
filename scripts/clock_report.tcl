# clk_core insertion delay and skew at every flop and macro clock pin, on a
# database after the clock tree given by CHECK_DB or openroad -db

set insertion_limit 350.0
set skew_limit 80.0

set_thread_count 3

# settings
if { ![info exists ::env(FLOW_HOME)] } {
  puts "FAIL clock_report not evaluated: FLOW_HOME is not set"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
if { [info exists ::env(CLOCK_CORNER)] } {
  set corner $::env(CLOCK_CORNER)
}
if { $corner ni {SS FF} } {
  puts "FAIL clock not evaluated: CLOCK_CORNER is $corner, not SS or FF"
  exit 1
}
set sdc_file constraints/func.sdc
if { [info exists ::env(CLOCK_SDC)] } {
  set sdc_file $::env(CLOCK_SDC)
}
set report_file build/checks/clock_report_$corner.txt
if { [info exists ::env(CLOCK_REPORT)] } {
  set report_file $::env(CLOCK_REPORT)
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
  puts "FAIL clock not evaluated: no database (set CHECK_DB or give openroad -db)"
  exit 1
}

# timing views, one corner a session
# The standard cells go first, so that times are in ps as in the SDC. The
# macros ship a typical view only, which serves at both corners.
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# constraints and parasitics
# Insertion delay is a nominal figure, so the SDC's derates are taken off.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate
if { [info exists ::env(CLOCK_SPEF)] } {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  # Clock nets route on M5 to M7, so their wires are estimated at M5.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as M5"
}

# clock pins
# Flops clock on CLK. The register files clock on rclk and wclk, the other
# macros on clk.
set macro_clock_pins {fakeregfile_64x64 {rclk wclk} fakeram_256x128 clk fakeram_256x64 clk fakeram7_64x256 clk}
set sinks {}
set expected_macro_pins 0
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if { [$master isBlock] } {
    if { ![dict exists $macro_clock_pins $master_name] } {
      lappend problems "macro $name is a $master_name, whose clock pins are not known"
      continue
    }
    foreach pin_name [dict get $macro_clock_pins $master_name] {
      incr expected_macro_pins
      lappend sinks [list $name $pin_name macro]
    }
  } elseif { [regexp {^(SDF|DFF)} $master_name] } {
    lappend sinks [list $name CLK flop]
  }
}

# arrivals
set source_pin [sta::get_port_pin [get_ports clk_core]]
set source_arrival [get_property $source_pin arrival_max_rise]
set arrivals {}
set domains [dict create clk_core 0 clk_cfg 0]
set macro_pins 0
foreach sink $sinks {
  lassign $sink inst_name pin_name kind
  set pin [sta::find_pin $inst_name/$pin_name]
  if { $pin == "NULL" || $pin == "" } {
    lappend problems "$inst_name/$pin_name not found"
    continue
  }
  set clock_names {}
  foreach clock [get_property $pin clocks] {
    lappend clock_names [get_name $clock]
  }
  if { [llength $clock_names] != 1 } {
    lappend problems "$inst_name/$pin_name has clocks {$clock_names}"
    continue
  }
  dict incr domains $clock_names
  if { $clock_names != "clk_core" } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    lappend problems "$inst_name/$pin_name has no arrival"
    continue
  }
  if { $kind == "macro" } {
    incr macro_pins
  }
  lappend arrivals [list [string map {\\ ""} $inst_name] $pin_name $kind [expr { $arrival - $source_arrival }]]
}

# groups
# Flops are grouped by their unit (the first level of the name), and each
# macro stands alone.
set groups [dict create]
foreach entry $arrivals {
  lassign $entry inst_name pin_name kind delay
  if { $kind == "macro" } {
    set group "$inst_name"
  } elseif { [string first . $inst_name] < 0 } {
    set group "top level"
  } else {
    set group [lindex [split $inst_name .] 0]
  }
  dict lappend groups $group $delay
}

set lines {}
lappend lines "clk_core insertion delay from the clk_core port, $corner corner, nominal delays, $parasitics"
lappend lines "database $database"
lappend lines ""
lappend lines [format "%-44s %6s %8s %8s %8s" group pins min_ps mean_ps max_ps]
set flop_groups {}
set macro_groups {}
foreach group [lsort -dictionary [dict keys $groups]] {
  if { [string match *.u_macro $group] } {
    lappend macro_groups $group
  } else {
    lappend flop_groups $group
  }
}
set all {}
foreach group [concat $flop_groups $macro_groups] {
  set delays [dict get $groups $group]
  set all [concat $all $delays]
  set sorted [lsort -real $delays]
  set mean [expr { [tcl::mathop::+ {*}$delays] / [llength $delays] }]
  lappend lines [format "%-44s %6d %8.1f %8.1f %8.1f" $group [llength $delays] [lindex $sorted 0] $mean [lindex $sorted end]]
}

if { [llength $all] } {
  set sorted [lsort -real $all]
  set minimum [lindex $sorted 0]
  set maximum [lindex $sorted end]
  set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
  set skew [expr { $maximum - $minimum }]
  lappend lines [format "%-44s %6d %8.1f %8.1f %8.1f" "all clk_core pins" [llength $all] $minimum $mean $maximum]
  lappend lines [format "skew %.1f ps over %d pins (%d flop, %d macro)" $skew [llength $all] \
    [expr { [llength $all] - $macro_pins }] $macro_pins]
}
lappend lines [format "clk_cfg flop pins %d, not in the table" [dict get $domains clk_cfg]]

foreach line $lines {
  puts $line
}

# hand-off report
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file "# generated by scripts/clock_report.tcl from $database"
foreach line $lines {
  puts $file $line
}
close $file
puts "report written to $report_file"

# limits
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

verdict [expr { ![llength $problems] && $macro_pins == $expected_macro_pins && $macro_pins > 0 }] \
  [format "clock_pins %d flop and %d of %d macro clock pins on clk_core, %d pins unresolved in %s%s" \
    [expr { [llength $arrivals] - $macro_pins }] $macro_pins $expected_macro_pins [llength $problems] $database \
    [expr { [llength $problems] ? " ([join [lrange $problems 0 4] {; }])" : "" }]]
if { [llength $all] == 0 } {
  puts "FAIL clock_insertion not evaluated: no clk_core clock pin has an arrival in $database"
  puts "FAIL clock_skew not evaluated: no clk_core clock pin has an arrival in $database"
  exit 1
}
verdict [expr { $maximum <= $insertion_limit }] \
  [format "clock_insertion %.1f ps at the latest pin (at most %.0f ps), %s, in %s" $maximum $insertion_limit $corner $database]
verdict [expr { $skew <= $skew_limit }] \
  [format "clock_skew %.1f ps (at most %.0f ps, macro clock pins included), %s, in %s" $skew $skew_limit $corner $database]
exit [expr { $failures ? 1 : 0 }]
