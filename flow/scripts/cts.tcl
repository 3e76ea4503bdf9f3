source flow/scripts/open.tcl
open_stage 3_3_place

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# TREE OPTIONS
# The kit's fanout limit of 8 holds on clock nets too, so the leaves are
# clustered by 8 at most, and buffers are spaced along the root.
set tree_options [list -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -repair_clock_nets]

if {$::env(CLOCK_TRUNK)} {
  # OWN TRUNK
  # Root buffers, trunk and taps come from clock_trunk.tcl, and the tree
  # builder makes only the leaves below the taps.
  repair_clock_inverters
  source flow/scripts/clock_trunk.tcl
  clock_tree_synthesis -clk_nets [join $leaf_nets " "] {*}$tree_options
  foreach inst $trunk_cells {
    $inst setPlacementStatus PLACED
  }

  # BALANCE
  balance_clock $clock_heads $clock_leads
  foreach head $root_heads {
    balance_clock [list $head] {}
  }
} else {
  # MEMORY CLOCK PINS
  # The plan clocks each memory about 0.7 ns ahead of the registers around it
  # (specification, Timing budgets). The memories' clock pins leave the net
  # before the tree is built, so that the tree builder balances the registers
  # alone, and join an early branch of their own after it.
  set memory_pins {}
  foreach inst [macro_insts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ne "A_CLK" && $pin ne "B_CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend memory_pins [list $inst $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "memory clock pins off the tree: [llength $memory_pins]"

  # TREE
  repair_clock_inverters
  clock_tree_synthesis {*}$tree_options

  # EARLY MEMORY BRANCH
  # One buffer for each memory, just outside its halo in front of its clock
  # pins, driven from the clock's source net ahead of the tree.
  proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set branch_master [$db findMaster $::env(MEMORY_CLOCK_BUF)]
  array set branch_pins {}
  array set branch_source {}
  foreach entry $memory_pins {
    lassign $entry inst iterm source
    lappend branch_pins([$inst getName]) $iterm
    set branch_source([$inst getName]) $source
  }
  set index 0
  foreach name [lsort [array names branch_pins]] {
    set pins $branch_pins($name)
    set source $branch_source($name)
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign [pin_center [lindex $pins 0]] x y
    set offset [dbu [expr {$::env(MACRO_HALO) + 2.0}]]
    set edges [list \
      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north \
      [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east]
    switch [lindex [lsort -stride 2 -index 0 -real $edges] 1] {
      south { set y [expr {[$box yMin] - $offset}] }
      north { set y [expr {[$box yMax] + $offset}] }
      west { set x [expr {[$box xMin] - $offset - [$branch_master getWidth]}] }
      east { set x [expr {[$box xMax] + $offset}] }
    }
    set buffer [odb::dbInst_create $block $branch_master "clkmem_buf_$index"]
    set net [odb::dbNet_create $block "clkmem_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $source]
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "early branch clkmem_$index: $name, [llength $pins] clock pins"
    incr index
  }
}

# SPARE FLOPS ON LEAVES
# The tree builder can hang a fixed spare pair, far from other sinks, on a
# net above the leaves (7 of the partition's 42 groups in run band-13a).
# A buffer like its sibling leaves' gives the pair a leaf of its own at the
# leaves' depth, so a later change finds it clocked and balanced.
proc drives_tree {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        return $inst
      }
    }
  }
  return ""
}
set spare_pins [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net ne "NULL" && [drives_tree $net] ne ""} {
      dict lappend spare_pins [$net getName] $iterm
    }
  }
}
set index 0
dict for {name iterms} $spare_pins {
  set net [$block findNet $name]
  set sibling [drives_tree $net]
  set buffer [odb::dbInst_create $block [$sibling getMaster] "clkbuf_leaf_spare_$index"]
  set leaf [odb::dbNet_create $block "clknet_leaf_spare_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "spare leaf clknet_leaf_spare_$index: [llength $iterms] flops from $name"
  incr index
}

# PORT BUFFER
# The clock port drives one buffer beside its pin, and the tree's root and
# the memories' early branch hang after it. Without it the port's net ran
# to the root and the memories' delay cells and collected antenna diodes,
# 414 fF with a 0.64 ns transition at the port (run release-band).
if {$::env(CLOCK_PORT_BUF) ne ""} {
  set port [$block findBTerm $::env(CLOCK_PORT)]
  set port_net [$port getNet]
  set port_buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_PORT_BUF)] clk_port_buf]
  set buffered [odb::dbNet_create $block clk_port_buffered]
  $buffered setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $buffered
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  $port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + [dbu 3.78]}]
  $port_buffer setPlacementStatus PLACED
  puts "clock port buffer: [llength [$buffered getITerms]] loads behind clk_port_buf"
}

# CELLS UNDER BLOCKAGES
# The tree builder puts a buffer at the centre of its sinks, and moves
# clock gates towards theirs, with no regard to hard placement blockages.
# At the top such a cell can land over a partition, up to 575 um from the
# nearest row that the legalizer may use (DPL-0036, run top-next). With
# EVICT_FROM_BLOCKAGES = 1 such cells are first moved out (open.tcl).
if {$::env(EVICT_FROM_BLOCKAGES)} {
  evict_from_blockages
}
global_connect
detailed_placement

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set reports $::env(RUN_DIR)/reports
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
# Each memory's read path shows its clock pin's arrival beside the
# capture register's.
set memory_report [open $reports/cts_memory_clock.txt w]
close $memory_report
foreach entry $memory_pins {
  lassign $entry inst iterm source
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  foreach corner {slow fast} {
    report_checks -from [get_pins $pin] -path_delay max -scenes $corner -format full_clock_expanded \
      -digits 3 >> $reports/cts_memory_clock.txt
  }
}

# REPAIR
# Hold first with a margin, then setup; scan_en is free in the flow's mode,
# so the shift paths get hold repair too.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

save_stage 4_1_cts

report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
  -digits 3 > $reports/cts_hold.txt
report_clock_skew > $reports/cts_skew.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_design_area
