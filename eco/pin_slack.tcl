# setup and hold at named pins, both modes, every corner, on a database and its SPEF

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(PIN_DB)
design_setup
foreach mode {func shift} {
  read_mode constraints/$mode.sdc $::env(PIN_SPEF)
  foreach pin $::env(PIN_NAMES) {
    foreach corner $eco_corners {
      puts "pin_slack $mode $corner $pin"
      report_checks -path_delay min_max -corner $corner -to [get_pins $pin] -format end
    }
  }
}
