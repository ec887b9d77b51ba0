# Clock driver ladder of the post-route stage, on the cell library alone
# Every clock driver master that the flow places must step up, but for the
# largest of each kind, and a ladder without BUFx12 must stop the stage.

set flow_corners typical
source [file join [file dirname [info script]] .. .. .. flow setup.tcl]
source [file join $flow_dir clock_slew.tcl]
set failures 0

proc verdict { pass line } {
  global failures
  puts "[expr { $pass ? "PASS" : "FAIL" }] $line"
  if { !$pass } {
    incr failures
  }
}

# masters that the flow places on clock nets
# The RTL's gates, the tree's clones, macro gates, buffers, leaf buffers,
# and the tree stage's leaf upsizing.
set placed {
  ICGx1 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC
  BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24
}
set chip [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech]]
set block [odb::dbBlock_create $chip ladder]
foreach size $placed {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${size}_ASAP7_75t_L] driver_$size]
  set larger [larger_clock_driver $inst]
  if { $size in $clock_driver_tops } {
    verdict [expr { $larger == "NULL" }] "ladder $size is the largest of its kind"
  } else {
    verdict [expr { $larger != "NULL" }] \
      "ladder $size steps to [expr { $larger == "NULL" ? "nothing" : [$larger getName] }]"
  }
}

# the library
verdict [expr { [catch check_clock_driver_ladder message] == 0 }] "ladder covers the library"

# a ladder without BUFx12
dict unset clock_driver_ladder BUFx12
utl::teeStringBegin
set stopped [catch check_clock_driver_ladder]
set message [string trim [utl::teeStringEnd]]
verdict [expr { $stopped && [string match "*FLW-0214*lacks BUFx12.*" $message] }] \
  "ladder without BUFx12 stops the stage: $message"

puts "clock ladder: $failures failures"
exit [expr { $failures > 0 }]
