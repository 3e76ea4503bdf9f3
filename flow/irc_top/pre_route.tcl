# BROADCAST NETS
# A net that more than one partition reads (the register write data,
# seg_run, seg_index) runs the length of the strip. Repaired after routing,
# its partition pins came over the antenna ratio in turn, and each round
# stalled the detailed router in its pass over the violating nets' guides
# (run top-13). Its partition inputs get their diodes here, so that the main
# detailed route takes them; every other net is measured after routing.
set block [ord::get_db_block]
proc partition_iterms {} {
  set found {}
  foreach partition [macro_insts] {
    if {[[$partition getMaster] getName] eq $::env(PARTITION_MASTER)} {
      lappend found {*}[$partition getITerms]
    }
  }
  return $found
}
# An unconnected-output antenna diode on net, placed at x, y (dbu) for the
# legalizer to settle.
proc add_diode {net name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(ANTENNA_DIODE)] $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set count 0
foreach iterm [partition_iterms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set readers 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq $::env(PARTITION_MASTER) && [$other isInputSignal]} {
      incr readers
    }
  }
  if {$readers < 2} {
    continue
  }
  set box [$iterm getBBox]
  add_diode $net "broadcast_diode_$count" [$box xMin] [expr {[$box yMin] - [dbu 8]}]
  incr count
}
puts "diodes at partition inputs of broadcast nets: $count"

# GATES THAT A PARTITION DRIVES
# A partition's output joins the top's net only on the pin's layer, Metal4,
# so on the layers below it the gates that it drives have no diffusion of
# their own. The flow's antenna check and sign-off's count the partition's
# output diffusion and pass them; the stricter reading of run top-13c's GDS
# found 53 such gates over 200 (up to 675.32 at
# u_error_former1/u_own.data_out[3], on out_data[3] of partition 1). Each
# gate input on a net that a partition drives gets a diode beside it, as
# in releases 1.1 and 1.2: 568 diodes, and two gates over 200 in the
# stricter reading (run top-13e).
set driven 0
foreach iterm [partition_iterms] {
  set net [$iterm getNet]
  if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {![$sink isInputSignal] || [$master isBlock] || [$master getName] eq $::env(ANTENNA_DIODE)} {
      continue
    }
    set box [[$sink getInst] getBBox]
    add_diode $net "driven_diode_$driven" [$box xMax] [$box yMin]
    incr driven
  }
}
puts "diodes beside gates that a partition drives: $driven"
global_connect
detailed_placement

# LONG NETS
# The placement estimate of a broadcast net gave 0.77 pF on one
# sg13g2_buf_4 and no slew miss, but routed along 3.7 mm of the strip it
# reached the diodes at the far partitions with 2.83 ns against a limit of
# 2.51 ns in the extraction (run top-13b, seven such pins). The first ECO
# round then buffered those nets, routed them again across the strip, and
# its detailed route stalled in the pass over their guides. Every net longer
# than ECO_MAX_WIRE gets its repeaters here, cut as the ECO's limits round
# cuts them and with the ECO's margins, so that global and detailed routing
# take them and the ECO rounds find the long nets within their limits.
estimate_parasitics -placement
repair_design -max_wire_length $::env(ECO_MAX_WIRE) -slew_margin 15 -cap_margin 15
if {$::env(EVICT_FROM_BLOCKAGES)} {
  evict_from_blockages
}
if {$::env(GRT_DPL_MAX_DISPLACEMENT) ne ""} {
  detailed_placement -max_displacement $::env(GRT_DPL_MAX_DISPLACEMENT)
} else {
  detailed_placement
}
check_placement
global_connect

# CLOCK WIRES
# The tree's non-default rules double the clock wires' spacing. Under
# partition 1, where the clock roots meet error former 1 and error-power
# unit 1, global routing with them kept about 800 edges over capacity after
# 50 rounds (run top-cts); without them it ended with none, the north-south
# nets going round partition 0 by the channels (run top-grt-nondr).
# The own trunk's 20 or so nets lose theirs too: with it, the detailed
# route of run top-close stalled in one worker of its fourth round with
# 58 violations left, for 18 minutes before it was stopped.
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "clock nets without their non-default rule: $rules"
