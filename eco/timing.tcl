# slack of one mode at each corner, with its worst 20 setup and hold endpoints

proc report_mode { stage mode folder } {
  global eco_corners
  file mkdir $folder
  set figures [dict create]
  foreach corner $eco_corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    dict set figures $corner [list $setup $hold]
    utl::info FLW 110 [format "%s, %s, %s: setup WNS %.2f ps, TNS %.1f ps, hold WNS %.2f ps, TNS %.1f ps." \
      $stage $mode $corner $setup [total_negative_slack -max -corner $corner] \
      $hold [total_negative_slack -min -corner $corner]]
    set name $folder/${mode}_${corner}
    report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
      -format end > ${name}_setup_endpoints.txt
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
      -format end > ${name}_hold_endpoints.txt
    report_checks -path_delay max -corner $corner -fields {slew capacitance fanout} > ${name}_setup_path.txt
    report_checks -path_delay min -corner $corner -fields {slew capacitance fanout} > ${name}_hold_path.txt
  }
  return $figures
}
