# Counts the cells of a routed database that the integration notes name:
# the drivers of clock nets by master, the tree's dummy loads, and the delay
# cells by purpose. It reports figures and judges nothing. Usage:
#   DB=build/irc_top/6_final.odb make -f flow/flow.mk LEVEL=irc_top \
#     query SCRIPT=scripts/count_cells.tcl NUM_CORES=1
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(DB)
set block [ord::get_db_block]

array set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers([[[$iterm getInst] getMaster] getName])
    }
  }
}
puts "clock net drivers:"
foreach master [lsort [array names drivers]] {
  puts "  $master $drivers($master)"
}

# The tree builder names its dummy loads clkload*; the flow names its hold
# cells hold*, the trunk's delays clock_delay_* and the memories' leads
# clkmem_*. A delay cell of any other name is counted as other.
array set kinds {dummy_load 0 hold 0 clock_delay 0 memory_lead 0 other_delay 0}
array set hold_units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {(^|/)clkload} $name]} {
    incr kinds(dummy_load)
  } elseif {[string match "*dlygate*" $master]} {
    if {[string match "*clock_delay*" $name]} {
      incr kinds(clock_delay)
    } elseif {[string match "*clkmem*" $name]} {
      incr kinds(memory_lead)
    } elseif {[regexp {^(.*/)?hold} $name -> unit]} {
      incr kinds(hold)
      if {$unit ne ""} {
        incr hold_units($unit)
      }
    } else {
      incr kinds(other_delay)
    }
  }
}
foreach kind [lsort [array names kinds]] {
  puts "$kind $kinds($kind)"
}
set inside 0
foreach unit [array names hold_units] {
  incr inside $hold_units($unit)
}
puts "hold cells with a name inside a unit: $inside"
