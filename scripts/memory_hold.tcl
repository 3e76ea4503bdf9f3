# Worst hold slack at the memories' input pins of the partition at the fast
# corner, read with OpenSTA from a sign-off run's netlist and fast SPEF.
# It reports a figure and judges nothing. Usage:
#   REPO=$PWD SIGNOFF_DIR=build/signoff/irc_band sta -no_init -exit scripts/memory_hold.tcl
set P $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set S $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $P/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $S/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty $S/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
set D $::env(SIGNOFF_DIR)
read_verilog $D/layout/final.v
link_design irc_band
read_spef $D/parasitics/fast_1p32V_m40C.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
cd $::env(REPO)
source constraints/irc_band/clocks.sdc
source constraints/irc_band/ports.sdc
read_spef $D/parasitics/fast_1p32V_m40C.spef
puts "worst hold overall: [sta::format_time [sta::worst_slack_cmd min] 4]"
set pins {}
foreach inst [get_cells -hierarchical *] {
  set ref [get_property $inst ref_name]
  if {[string match RM_IHPSG13* $ref]} {
    foreach p [get_pins -of_objects $inst -filter "direction == input"] { lappend pins $p }
  }
}
puts "memory input pins: [llength $pins]"
report_checks -path_delay min -to $pins -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -to $pins -digits 4
