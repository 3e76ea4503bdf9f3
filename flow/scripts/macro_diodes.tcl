# MACRO PIN DIODES
# The process counts, for each gate, the metal joined to it on the layer
# being etched and below, and a driver or diode only from the metal that
# joins it there. Behind a macro's pin lie its own wire (by the memories'
# LEFs, up to 85 of the limit of 200 at an address input of
# RM_IHPSG13_2P_1024x32) and, on an output, a driver that may join the pin
# only on a higher metal; check_antennas reads neither. Each gate that a
# macro input or output reaches therefore gets a diode of its own before
# global routing, placed beside it for the legalizer to settle, so that
# the router can join the two on the lowest layers.

# An unconnected-output antenna diode on net, placed at x, y (dbu).
proc macro_diode {net name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(ANTENNA_DIODE)] $name]
  if {$inst eq "NULL"} {
    error "diode $name could not be created"
  }
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Whether a tie cell drives net. A tie cell's output is diffusion, and
# repair_tie_fanout puts one beside each pin that it ties.
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A diode at each input of every memory (LIMIT_MACRO_MASTERS) on a net that
# no tie cell drives, named PREFIX_N, at the pin itself, which the legalizer
# moves just outside the memory's halo. Returns the count.
proc memory_input_diodes {prefix} {
  set count 0
  foreach inst [macro_insts] {
    if {![string match $::env(LIMIT_MACRO_MASTERS) [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [tied_net $net]} {
        continue
      }
      set box [$iterm getBBox]
      macro_diode $net "${prefix}_$count" [$box xMin] [$box yMin]
      incr count
    }
  }
  return $count
}
