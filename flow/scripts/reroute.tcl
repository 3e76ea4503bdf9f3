source flow/scripts/open.tcl
set ::clock_tree_built 1
open_stage 5_5_eco
set block [ord::get_db_block]
set reports $::env(RUN_DIR)/reports

# REROUTE
# The kit's deck finds a few shapes that the router's own checker passes,
# such as a 5 nm jog of one net's Metal2 beside its via pad, which leaves a
# notch under the 0.21 um space (M2.b, run band-rc). The nets named in
# REROUTE_NETS lose their wires and are routed again, with the other nets
# as they are; the cells do not move.
global_route -start_incremental
set count 0
foreach name $::env(REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "REROUTE_NETS names $name, which the database lacks"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "$name has no wire to route again"
  }
  odb::dbWire_destroy $wire
  incr count
}
puts "nets routed again: $count"
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/reroute_drc.rpt -or_seed $::env(REROUTE_SEED) \
  -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $reports/reroute_antennas.txt]
puts "antenna violations left: $antennas"
if {$antennas} {
  error "the routed-again nets break the antenna rule"
}
global_connect

save_stage 5_6_reroute
