source flow/scripts/handoff_open.tcl
set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
set folder $::env(HANDOFF_DIR)

# The hand-off views alone, read as an integrator would read them. The SPEF
# comes after the SDC, since a load set after it is timed wrongly until it
# is read again.
add_partition_views
read_kit
read_verilog $folder/$name.v
link_design $name
read_sdc $folder/${name}_${mode}_$corner.sdc
read_handoff_parasitics

# Sign-off's analysis settings beside the constraints
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set facts [open $folder/checks/timing_${mode}_$corner.txt w]
puts $facts "setup [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $facts "hold [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# The level's own timing view must read back in the timer.
read_liberty $folder/${name}_$corner.lib
puts $facts "liberty_cells [llength [get_lib_cells ${name}_$corner/$name]]"
close $facts
