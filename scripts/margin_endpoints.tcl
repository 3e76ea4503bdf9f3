source flow/scripts/open.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_kit
read_db $::env(RUN_DIR)/6_final.odb
read_constraints
read_spef -corner slow $::env(MARGIN_SPEF)
report_worst_slack -max -digits 4

# SETUP ENDPOINTS UNDER THE MARGIN
set file [open $::env(MARGIN_OUT) w]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $::env(MARGIN_NS) -sort_by_slack] {
  puts $file [format "%.4f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
