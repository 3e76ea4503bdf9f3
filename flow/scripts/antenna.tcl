source flow/scripts/open.tcl
set ::clock_tree_built 1
open_stage 5_2_route

# ANTENNAS
# Routing can leave gates over the antenna ratio, and others close under it
# that a later reroute can take over. Every gate pin over the share of its
# limit gets a diode, and only those nets are routed again. The fill makes
# way for the diodes and is put back afterwards.
remove_fillers
set over [antenna_rounds route_antennas $::env(ANTENNA_FIX_ROUNDS)]
puts "gate pins left over the share of their limit: [dict size $over]"
filler_placement $::env(FILL_CELLS)
global_connect

save_stage 5_3_antenna
