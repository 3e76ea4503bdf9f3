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
# flops (see spare_resets.tcl). A flop whose former reset comes from the
# source that wins keeps it, since the reset trees' leaves were cut to
# the kit's fanout limit after the chain stage (a leaf took six more spare
# flops in a vote by net, 14 against 8). A flop whose source changes
# takes the winning net if it stays within SPARE_RESET_FANOUT loads, and
# otherwise the net of the nearest flop of that source that has room.
# Each reset net that gains or loses a spare flop loses its wire and is
# routed again, with the other nets as they are and no cell moved.
set clocks [lsort -unique [lmap chain $scan_plan { dict get $chain clock }]]
set by_clock [scan_flops_by_clock $clocks]
set all_flops [concat {*}[dict values $by_clock]]
set given [vote_spare_resets $by_clock $reports/spare_resets_routed.txt]
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set nets {}
dict for {name pair} $given {
  lassign $pair former best
  if {$former eq $best} {
    continue
  }
  set pin [pin_of [$block findInst $name] RESET_B]
  if {[reset_source $former] eq [reset_source $best]} {
    $pin connect $former
    continue
  }
  if {[net_loads $best] > $::env(SPARE_RESET_FANOUT)} {
    # The winning net is full: the nearest flop of the same source whose
    # net has room gives its net.
    set inst [$block findInst $name]
    lassign [center $inst] x y
    set source [reset_source $best]
    set ranked {}
    foreach flop $all_flops {
      if {[string match spare_* [$flop getName]]} {
        continue
      }
      set net [[pin_of $flop RESET_B] getNet]
      if {$net eq "NULL" || [reset_source $net] ne $source || [net_loads $net] >= $::env(SPARE_RESET_FANOUT)} {
        continue
      }
      lassign [center $flop] fx fy
      lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $net]
    }
    if {$ranked eq {}} {
      error "$name: no net of [$source getName] has room for another load"
    }
    set best [lindex [lsort -integer -index 0 $ranked] 0 1]
    $pin connect $best
  }
  puts "spare reset changed: $name from [$former getName] ([[reset_source $former] getName]) to [$best getName] ([[reset_source $best] getName])"
  lappend nets $former $best
}
set out [open $reports/spare_resets_routed.txt w]
dict for {name pair} $given {
  puts $out "$name [[[pin_of [$block findInst $name] RESET_B] getNet] getName]"
}
close $out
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
