# The spare group nearest the core's north-west corner removed, which leaves
# that corner out of reach, and one NAND2 input of another group taken off
# its tie net; written to BAD_DB

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_(r[0-9]+_c[0-9]+)_} [$inst getName] -> group] } {
    dict lappend groups $group $inst
  }
}
if { [dict size $groups] < 2 } {
  error "the database holds [dict size $groups] spare groups, not two or more"
}

set corner ""
set corner_distance 1e18
dict for {group members} $groups {
  set box [[lindex $members 0] getBBox]
  set distance [expr { hypot([$box xMin] - [$core xMin], [$box yMax] - [$core yMax]) }]
  if { $distance < $corner_distance } {
    set corner $group
    set corner_distance $distance
  }
}
set tie_net [[[$block findInst spare_${corner}_tie] findITerm L] getNet]
$tie_net setDoNotTouch 0
foreach inst [dict get $groups $corner] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
odb::dbNet_destroy $tie_net
puts "spare_$corner removed"

set other [lindex [lsort [lsearch -all -inline -not -exact [dict keys $groups] $corner]] 0]
set gate [$block findInst spare_${other}_nand2_1]
if { $gate == "NULL" } {
  error "spare_$other has no nand2_1"
}
set input [$gate findITerm A]
set tie_net [$input getNet]
$gate setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$gate setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "spare_${other}_nand2_1/A disconnected"

write_db $::env(BAD_DB)
