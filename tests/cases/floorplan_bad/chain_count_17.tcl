# The flow's Tcl copied with a scan plan of 17 chains, so that the chains rule fails

set flow_dir [file join $::env(FLOORPLAN_BAD) flow]
file delete -force $flow_dir
file mkdir $::env(FLOORPLAN_BAD)
file copy [file join [file dirname [info script]] .. .. .. flow] $flow_dir
set path [file join $flow_dir scan_plan.tcl]
set file [open $path]
set text [read $file]
close $file
if { ![regsub -line {^set chain_count 16$} $text {set chain_count 17} text] } {
  error "the scan plan sets no chain count of 16"
}
set file [open $path w]
puts -nonewline $file $text
close $file
puts "scan plan in $flow_dir set to 17 chains"

source [file join [file dirname [info script]] .. .. .. scripts check_floorplan.tcl]
