# TIMING
# Setup is read at the slow corner and hold at the fast one.
set reports $::env(RUN_DIR)/reports
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# SUMMARY
set summary [open $reports/place_summary.txt w]
puts $summary "wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
puts $summary "std_cell_area_um2 [format %.0f [std_cell_area]]"
close $summary
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
