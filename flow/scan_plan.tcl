# Scan chain plan, shared by the scan stage and the floorplan check

set chain_count 16

# chain lengths
# The flops are shared out evenly, and the longer chains come last.
proc chain_lengths { flop_total chain_count } {
  set base [expr { $flop_total / $chain_count }]
  set extra [expr { $flop_total % $chain_count }]
  set lengths {}
  for { set index 0 } { $index < $chain_count } { incr index } {
    lappend lengths [expr { $base + ($index >= $chain_count - $extra) }]
  }
  return $lengths
}
