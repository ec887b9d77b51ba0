# Cell boxes of the final database by kind, for flow/layout_picture.py

read_db $::env(FLOW_BUILD)/6_final.odb
set block [ord::get_db_block]
set file [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if { [regexp {^(FILLER|DECAP|TAPCELL)} $master_name] } {
    continue
  }
  if { [[$inst getMaster] isBlock] } {
    set kind macros
  } elseif { [string match spare_* $name] } {
    set kind spares
  } elseif { [regexp {^(ICG|DLL)} $master_name] || [regexp {^(clkbuf|clock_|delaybuf)} $name] } {
    set kind clock
  } elseif { [regexp {^hold[0-9]+$} $name] } {
    set kind hold
  } elseif { [string match SDF* $master_name] } {
    set kind flops
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
