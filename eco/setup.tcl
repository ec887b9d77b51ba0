# kit views and settings of the hold ECO, with the typical corner that sign-off also times

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set eco_corners {slow typical fast}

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
define_corners {*}$eco_corners
foreach {corner suffix} {slow SS typical TT fast FF} {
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

# settings once the database is read
# Repair keeps to the flow's cells, wire models and routing layers.
proc design_setup { } {
  global platform
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M5-M7
}

# one mode's constraints on the extracted wires
# The SDC takes the port delays' reference register from the arrivals that
# the timer has when it is read, so the parasitics come first. They are read
# once more after it for the loads that it sets.
proc read_mode { sdc spef } {
  global eco_corners
  set ::clock_tree_built 1
  foreach corner $eco_corners {
    read_spef -corner $corner $spef
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if { [regexp {not found\.|no valid objects} $messages] } {
    utl::error FLW 101 "$sdc names objects that the design lacks."
  }
  foreach corner $eco_corners {
    read_spef -corner $corner $spef
  }
}
