source flow/scripts/open.tcl
source flow/scripts/spare_resets.tcl
set ::clock_tree_built 1
open_stage $::env(SPARE_RESETS_INPUT)
source [level_file scan_plan.tcl]
set block [ord::get_db_block]
set reports $::env(RUN_DIR)/reports

# SPARE RESETS ON THE ROUTED DATABASE
# The chain stage votes each spare flop's reset once the flops are placed,
# and the diodes, repairs and legalizations after it move the flops around
# a spare group. Here every spare flop is voted again among the routed
# flops (see spare_resets.tcl); each reset net that gains or loses a spare
# flop loses its wire and is routed again, with the other nets as they are
# and no cell moved.
set clocks [lsort -unique [lmap chain $scan_plan { dict get $chain clock }]]
set given [vote_spare_resets [scan_flops_by_clock $clocks] $reports/spare_resets_routed.txt]
set nets {}
dict for {name pair} $given {
  lassign $pair former best
  if {$former ne $best} {
    puts "spare reset changed: $name from [$former getName] to [$best getName]"
    lappend nets $former $best
  }
}
set nets [lsort -unique $nets]
puts "reset nets routed again: [llength $nets]"
if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Non-default rules stop the incremental router on clock nets (GRT-0183).
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/spare_resets_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $reports/spare_resets_antennas.txt]
  puts "antenna violations left: $antennas"
  if {$antennas} {
    error "the routed-again reset nets break the antenna rule"
  }
}
global_connect

save_stage 5_9_resets
