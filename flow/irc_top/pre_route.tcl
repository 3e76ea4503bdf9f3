# PARTITION AND MEMORY PINS
# Each gate that a partition's or a memory's pin reaches gets a diode of
# its own before global routing (see the macro pin diodes): one 8 um south
# of each partition pin, one beside each gate input on a net that a
# partition drives, and one at each memory input that logic drives.
# Inside the partition an output's driver may lie far from its pin and
# join it only through Metal5, while Metal4 and Metal3 run from the pin
# for hundreds of microns (out_data[27] in run band-141-base: its
# sg13g2_buf_4 870 um north of the pin, a Metal5 jog at 267 um), so on
# Metal4 the top's gates on that output see the wire with no diffusion
# unless the pin's own piece has a diode. The partition's abstract claims
# no diffusion on its pins, so the flow's antenna check reads the top's
# gates with the top's own diodes alone, and the last antenna stage gives
# another diode to each gate over the share of its limit.
source flow/scripts/macro_diodes.tcl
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
set inputs 0
set outputs 0
set driven 0
foreach iterm [partition_iterms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set box [$iterm getBBox]
  if {[$iterm isInputSignal]} {
    macro_diode $net "input_diode_$inputs" [$box xMin] [expr {[$box yMin] - [dbu 8]}]
    incr inputs
    continue
  }
  if {![$iterm isOutputSignal]} {
    continue
  }
  macro_diode $net "output_diode_$outputs" [$box xMin] [expr {[$box yMin] - [dbu 8]}]
  incr outputs
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {![$sink isInputSignal] || [$master isBlock] || [$master getName] eq $::env(ANTENNA_DIODE)} {
      continue
    }
    set box [[$sink getInst] getBBox]
    macro_diode $net "driven_diode_$driven" [$box xMax] [$box yMin]
    incr driven
  }
}
puts "diodes at partition inputs: $inputs"
puts "diodes at partition outputs: $outputs"
puts "diodes beside gates that a partition drives: $driven"
puts "diodes at memory inputs: [memory_input_diodes memory_diode]"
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
