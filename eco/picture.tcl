# Cell boxes of the ECO's database for eco/picture.py, the ECO's cells apart

read_db $::env(ECO_BUILD)/6_final.odb
set block [ord::get_db_block]

set added [dict create]
set file [open $::env(ECO_BUILD)/added_cells.txt]
while { [gets $file line] >= 0 } {
  dict set added [lindex $line 0] 1
}
close $file

set file [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if { [regexp {^(FILLER|DECAP|TAPCELL)} $master_name] } {
    continue
  }
  if { [dict exists $added $name] } {
    set kind eco
  } elseif { [[$inst getMaster] isBlock] } {
    set kind macros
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
