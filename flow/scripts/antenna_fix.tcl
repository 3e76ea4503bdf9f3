source flow/scripts/open.tcl
set ::clock_tree_built 1
open_stage $::env(ANTENNA_FIX_INPUT)

# LAST ANTENNA VIOLATIONS
# The ECO rounds give diodes to their input's violations, and their own new
# wires bring a few more: 15 nets were left after the last stage of run
# top-next. Here every gate pin over the share of its limit gets a diode,
# round by round, and only those nets are routed again. A memory's or a
# partition's input pin is judged with the macro's own metal behind it.
remove_fillers
set over [antenna_rounds antenna_fix $::env(ANTENNA_FIX_ROUNDS)]
puts "gate pins left over the share of their limit: [dict size $over]"
filler_placement $::env(FILL_CELLS)
global_connect

save_stage 5_7_antenna
