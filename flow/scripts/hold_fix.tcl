source flow/scripts/open.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
open_stage $::env(HOLD_FIX_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(RUN_DIR)/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# LAST HOLD MISSES
# The ECO rounds repair hold on estimates of the nets that they change, and
# their routes then leave a few endpoints short: the scan inputs of the
# accumulator's memory capture registers missed by up to 0.378 ns in
# sign-off (run top-next). On the routed database and its own extraction,
# in the functional mode, each endpoint that misses hold by more than
# HOLD_FIX_MARGIN at the slow or the fast corner, and has setup slack to
# spare, gets delay cells of its own between the pin and its net, placed at
# the register, until it meets the margin at both corners. Only those new
# cells and the nets of their pins are placed and routed again. The
# placement estimate comes first, as in the ECO, so that the nets that the
# cells change can be estimated once the extraction is read.
# The incremental route is opened first: opened after the extraction is
# read, it left the resizer's parasitics inconsistent (EST-0104).
global_route -start_incremental
remove_fillers
estimate_parasitics -placement
read_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
set edited {}

# SLEW AND LOAD MISSES
# The last ECO round repairs the nets over their slew or load limit before
# its route, and its route can leave new ones: the partition of run
# band-next had a memory input at 0.658 ns against 0.595 ns and a memory
# output at 64.4 fF against 64 fF on its final database. The driver of each
# such net takes the next drive strength of its kind; a macro's output, or a
# cell with no larger kind, gets a buffer at its output pin instead.
# repair_net_cmd found the first miss and changed nothing.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set limit_nets {}
foreach line [split $text \n] {
  if {[string match *VIOLATED* $line]} {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $line 0]]]]
    dict set limit_nets [$net getName] $net
  }
}
# LIMIT_FIX_NETS names nets that sign-off's extraction finds over a limit
# that the flow's own puts just under it.
if {[info exists ::env(LIMIT_FIX_NETS)]} {
  foreach name $::env(LIMIT_FIX_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set sta_net [sta::find_net $name]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "LIMIT_FIX_NETS names $name, which the database lacks"
      }
      set net [sta::sta_to_db_net $sta_net]
    }
    dict set limit_nets $name $net
  }
}
# With LIMIT_MACRO_CAP set, every output of a macro of LIMIT_MACRO_MASTERS
# whose net holds that many fF or more is treated as a miss too: the top's
# accumulator memories drive their outputs to the logic beside them, and
# sign-off's extraction put one or another of them 1% over the memory's
# 64 fF (runs top-fix and top-rebuild).
if {[info exists ::env(LIMIT_MACRO_CAP)]} {
  foreach inst [$block getInsts] {
    if {![string match $::env(LIMIT_MACRO_MASTERS) [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      sta::redirect_string_begin
      report_net -corner slow -digits 5 \
        [get_full_name [get_nets -of_objects [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
        error "no total capacitance in the report of [$net getName]"
      }
      if {$high eq ""} {
        set high $low
      }
      if {1000 * $high >= $::env(LIMIT_MACRO_CAP)} {
        dict set limit_nets [$net getName] $net
      }
    }
  }
}
set limit_buffer [$db findMaster $::env(PORT_BUFFER)]
set limit_count 0
dict for {name net} $limit_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "net $name over its limit has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set larger ""
  if {![[$inst getMaster] isBlock] && [regexp {^(.*)_(\d+)$} $master -> family strength]} {
    foreach size {2 3 4 8 16} {
      if {$size > $strength && [$db findMaster ${family}_$size] ne "NULL"} {
        set larger ${family}_$size
        break
      }
    }
  }
  if {$larger eq ""} {
    set box [$driver getBBox]
    set buffer [odb::dbInst_create $block $limit_buffer "limit_buffer_$limit_count"]
    set buffered [odb::dbNet_create $block "limit_buffer_net_$limit_count"]
    foreach load [$net getITerms] {
      if {$load ne $driver} {
        $load disconnect
        $load connect $buffered
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend edited $net $buffered
    foreach changed [list $net $buffered] {
      est::estimate_parasitic_net [sta::find_net [$changed getName]]
    }
    puts "net $name: buffer at the output of [$inst getName] ($master)"
  } else {
    replace_cell [get_cells [$inst getName]] $larger
    puts "net $name: driver [$inst getName] from $master to $larger"
  }
  incr limit_count
}
puts "nets repaired for slew or load: $limit_count"

# Pins are sta pin objects: names of the registers hold brackets.
proc hold_slack {pin} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -to $pin -path_delay min -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  return $worst
}
proc setup_slack {pin} {
  set worst 1e9
  foreach path_end [find_timing_paths -to $pin -path_delay max -scenes slow \
      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

set margin $::env(HOLD_FIX_MARGIN)
set endpoints {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[lsearch -exact $endpoints $pin] < 0} {
      lappend endpoints $pin
    }
  }
}
puts "endpoints under the hold margin: [llength $endpoints]"

set delay_master [$db findMaster $::env(HOLD_FIX_CELL)]
set added 0
foreach pin $endpoints {
  set name [get_full_name $pin]

  # An output port's hold rests on the budget that the chip's timing
  # takes on, as a memory pin's rests on the memory, so neither gets a
  # delay cell here.
  if {[$block findBTerm $name] ne "NULL"} {
    puts [format "hold endpoint %s: an output port at %.3f ns, left" $name [hold_slack $pin]]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "hold endpoint $name has no pin in the database"
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    puts "hold endpoint $name: a macro pin, left"
    continue
  }
  set start [hold_slack $pin]
  set setup [setup_slack $pin]
  set count 0
  while {[hold_slack $pin] < $margin && $count < 3} {
    if {[setup_slack $pin] < 1.0} {
      break
    }
    set source [$iterm getNet]
    set cell [odb::dbInst_create $block $delay_master "hold_fix_$added"]
    set net [odb::dbNet_create $block "hold_fix_net_$added"]
    $iterm disconnect
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    $iterm connect $net
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach changed [list $source $net] {
      lappend edited $changed
      est::estimate_parasitic_net [sta::find_net [$changed getName]]
    }
    incr added
    incr count
  }
  puts [format "hold endpoint %s: %.3f ns, setup %.3f ns; %d delay cells, now %.3f ns" \
    $name $start $setup $count [hold_slack $pin]]
}
puts "hold delay cells added: $added"

# LEGALIZE
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)]
      && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$::env(EVICT_FROM_BLOCKAGES)} {
  evict_from_blockages
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# ROUTE
# The nets of the delay cells, and every net of a cell that is new, resized
# or moved.
set touched {}
foreach net $edited {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that the layout's extraction faults where the router's own check
# passes (LAST_REROUTE_NETS) are routed again too.
if {[info exists ::env(LAST_REROUTE_NETS)]} {
  foreach name $::env(LAST_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "LAST_REROUTE_NETS names $name, which the database lacks"
    }
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/hold_fix_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $reports/hold_fix_antennas.txt]
puts "antenna violations left: $antennas"
filler_placement $::env(FILL_CELLS)
global_connect

save_stage $::env(HOLD_FIX_OUTPUT)
