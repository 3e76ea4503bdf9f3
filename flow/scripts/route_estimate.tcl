source flow/scripts/open.tcl
open_stage 3_3_place

# GLOBAL ROUTE ESTIMATE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file [file normalize $::env(RUN_DIR)/reports/congestion.rpt]

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 3 > $::env(RUN_DIR)/reports/route_estimate_setup.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
