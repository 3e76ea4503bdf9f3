source flow/scripts/open.tcl
package require json
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_kit
read_db $::env(ECO_BASE_DB)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(RUN_DIR)/reports
file mkdir $reports

set file [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $file]]
close $file

global_route -start_incremental

# FILL
# Fill cells are taken out and put back after the route where no new cell
# covers them; those that a new cell covers are listed as removed.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set file [open $::env(RUN_DIR)/eco_fill_cells.txt w]
puts $file [join $fill_cells \n]
close $file
puts "fill cells taken out: [llength $fill_cells]"

# STATE BEFORE THE PATCH
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [llength [$net getITerms]]
}
proc clock_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
  }
  return [lsort -unique $drivers]
}
set clock_cells_before [clock_drivers]

# REFERENCES
# A plan's reference names a new net, a pin of a routed or new cell, a
# port, or a net of the routed database.
proc find_net {ref} {
  set block [ord::get_db_block]
  set kind [lindex [dict keys $ref] 0]
  set value [dict get $ref $kind]
  switch $kind {
    new_net {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $value]
      }
    }
    iterm {
      lassign $value cell pin
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        error "plan names $cell, which the database lacks"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "plan names $cell/$pin, which the database lacks"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {![$iterm isOutputSignal]} {
          error "plan names the unconnected input $cell/$pin"
        }
        set net [odb::dbNet_create $block "${cell}_$pin"]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $value]
      if {$bterm eq "NULL"} {
        error "plan names port $value, which the database lacks"
      }
      set net [$bterm getNet]
    }
    net {
      set net [$block findNet $value]
    }
    default {
      error "plan reference of unknown kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "no net for the plan reference $ref"
  }
  return $net
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# LOADS ON ROUTED NETS
# A new load joins the net of the same signal that is nearest to it and
# still under the fanout limit of 8: the signal's own net or a net behind
# one of its repair buffers. The signal's nets are found by climbing to its
# root through buffers and walking down through them again.
proc is_repeater {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc signal_nets {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
          lappend found $output
        }
      }
    }
  }
  return $found
}
proc driver_point {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "net [$net getName] has no driver"
}
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc nearest_net {net point} {
  set best ""
  foreach candidate [signal_nets $net] {
    if {[load_count $candidate] >= 8} {
      continue
    }
    set d [distance [driver_point $candidate] $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $candidate $d]
    }
  }
  if {$best ne ""} {
    return [lindex $best 0]
  }

  # Every net of the signal is full: the nearest one gives up its load
  # nearest to the new cell to a new buffer, which then drives both.
  global new_insts new_cells
  set best ""
  foreach candidate [signal_nets $net] {
    set d [distance [driver_point $candidate] $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $candidate $d]
    }
  }
  set full [lindex $best 0]
  set moved ""
  foreach iterm [$full getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set d [distance [[$iterm getInst] getLocation] $point]
    if {$moved eq "" || $d < [lindex $moved 1]} {
      set moved [list $iterm $d]
    }
  }
  set moved [lindex $moved 0]
  set block [ord::get_db_block]
  set index [llength [lsearch -all -glob [lmap inst $new_insts {$inst getName}] eco_patch_buffer_*]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_patch_buffer_$index]
  set output [odb::dbNet_create $block eco_patch_buffer_net_$index]
  [$buffer findITerm A] connect $full
  [$buffer findITerm X] connect $output
  $moved disconnect
  $moved connect $output
  lassign [[$moved getInst] getLocation] x y
  $buffer setLocation [expr {($x + [lindex $point 0]) / 2}] [expr {($y + [lindex $point 1]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  lappend new_cells $buffer
  puts "buffer [$buffer getName] on [$full getName], taking [[$moved getInst] getName]/[[$moved getMTerm] getName]"
  return $output
}

# NEW REGISTERS
# The patched netlist's flops become scan flops of the same drive, as the
# flow's scan stage made every other flop.
set scan_master {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_registers {}
foreach register [dict get $plan registers] {
  set name [dict get $register name]
  set master [dict get $register master]
  if {![dict exists $scan_master $master]} {
    error "new register $name: no scan flop for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master $master]] $name]
  dict for {pin net_name} [dict get $register output_nets] {
    if {[$block findNet $net_name] ne "NULL"} {
      error "new register $name: net $net_name exists"
    }
    [$inst findITerm $pin] connect [odb::dbNet_create $block $net_name]
  }
  lappend new_registers $inst
}

# COPIED GATES
set new_cells {}
foreach cell [dict get $plan cells] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
  lassign [dict get $cell output] pin net_name
  [$inst findITerm $pin] connect [find_net [dict create new_net $net_name]]
  lappend new_cells $inst
}
foreach cell [dict get $plan cells] {
  set inst [$block findInst [dict get $cell name]]
  dict for {pin ref} [dict get $cell inputs] {
    [$inst findITerm $pin] connect [find_net $ref]
  }
}
puts "gates copied: [llength $new_cells]"

# CHANGED INPUTS OF ROUTED REGISTERS
set old_nets {}
foreach endpoint [dict get $plan endpoints] {
  set inst [$block findInst [dict get $endpoint cell]]
  if {$inst eq "NULL"} {
    error "changed register [dict get $endpoint cell] not in the database"
  }
  set iterm [$inst findITerm [dict get $endpoint pin]]
  set net [find_net [dict get $endpoint net]]
  puts "[dict get $endpoint cell]/[dict get $endpoint pin]: [[$iterm getNet] getName] -> [$net getName]"
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}

# DEAD GATES
# The old fan-in of the changed inputs is walked back from their old nets:
# a gate whose outputs now reach nothing is removed with the diodes on
# its nets, and its own inputs are looked at in turn. Registers, macros
# and ports stay.
proc is_load {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$master getName] ne $::env(ANTENNA_DIODE)}]
}
proc net_is_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      return 0
    }
  }
  return 1
}
set removed {}
set waiting $old_nets
while {[llength $waiting] > 0} {
  set net [$block findNet [lindex $waiting 0]]
  set waiting [lrange $waiting 1 end]
  if {$net eq "NULL" || ![net_is_dead $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {![$master isCore] || [string match sg13g2_*df* [$master getName]]} {
    continue
  }
  set outputs {}
  set inputs {}
  set dead 1
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $other
      if {![net_is_dead $other]} {
        set dead 0
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {!$dead} {
    continue
  }
  foreach other $outputs {
    foreach iterm [$other getITerms] {
      set cell [$iterm getInst]
      if {$cell ne $driver} {
        lappend removed "[$cell getName] [[$cell getMaster] getName]"
        odb::dbInst_destroy $cell
      }
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  foreach other $outputs {
    odb::dbNet_destroy $other
  }
  lappend waiting {*}$inputs
}
set file [open $reports/eco_removed.txt w]
puts $file [join $removed \n]
close $file
puts "dead cells removed: [llength $removed]"

# PLACES OF THE NEW CELLS
# Each new cell goes to the mean place of the routed cells and ports on its
# nets, and then of its new neighbours, until every new cell has a place.
proc connected_points {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [[$neighbour getMaster] getName] eq $::env(ANTENNA_DIODE)} {
        continue
      }
      if {[dict exists $placed [$neighbour getName]]} {
        lappend points [dict get $placed [$neighbour getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}
set new_insts [concat $new_registers $new_cells]
set placed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set waiting $new_insts
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set points [connected_points $inst $placed]
    if {[llength $points] == 0} {
      lappend still $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list $x $y]
  }
  if {[llength $still] == [llength $waiting]} {
    error "no place found for [llength $still] new cells"
  }
  set waiting $still
}

# Each input of a new cell on a routed net moves to the nearest net of its
# signal, and the new cells are placed again by their new neighbours, twice.
proc cell_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[string match eco_patch_net_* [$net getName]]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver ne "" && [lsearch -exact $new_insts [$driver getInst]] >= 0} {
        continue
      }
      $iterm disconnect
      set chosen [nearest_net $net [cell_point $inst]]
      $iterm connect $chosen
    }
  }
  foreach inst $new_insts {
    dict unset placed [$inst getName]
  }
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [net_driver $net]
        if {$driver ne "" && [lsearch -exact $new_insts [$driver getInst]] < 0} {
          lappend points [driver_point $net]
        }
      } else {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && [lsearch -exact $new_insts [$other getInst]] < 0} {
            lappend points [cell_point [$other getInst]]
          }
        }
      }
    }
    if {[llength $points] > 0} {
      dict set placed [$inst getName] [lindex $points 0]
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    }
  }
}

# CLOCK, RESET AND SCAN OF THE NEW REGISTERS
# The clock comes from an existing leaf buffer of the same clock root that
# drives scan flops alone (not a delay cell that times one register): the leaf with a load to spare whose span, with the new
# flop added, is the least and within CLOCK_LEAF_SPAN. The reset comes from the nearest register on
# the same reset. The flop joins the scan chain ahead of the nearest flop
# on that leaf.
proc leaf_span {net extra} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  lassign $extra x y
  lappend xs $x
  lappend ys $y
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set limit [dbu $::env(CLOCK_LEAF_SPAN)]
foreach register [dict get $plan registers] {
  set inst [$block findInst [dict get $register name]]
  set here [$inst getLocation]
  set alike [dict get $register alike]

  set best ""
  foreach name [dict get $alike CLK] {
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    if {[llength [$leaf getITerms]] > 8} {
      continue
    }
    set sinks_only 1
    foreach iterm [$leaf getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] eq "NULL"} {
        set sinks_only 0
      }
      if {[$iterm isOutputSignal] && ![string match sg13g2_buf_* $master]} {
        set sinks_only 0
      }
    }
    if {!$sinks_only} {
      continue
    }
    set span [leaf_span $leaf $here]
    if {$span <= $limit && ($best eq "" || $span < [lindex $best 1])} {
      set best [list $leaf $span]
    }
  }
  if {$best eq ""} {
    foreach name [dict get $alike CLK] {
      set leaf [[[$block findInst $name] findITerm CLK] getNet]
      dict set near [$leaf getName] [list [llength [$leaf getITerms]] [microns [leaf_span $leaf $here]]]
    }
    foreach entry [lrange [lsort -real -index {1 1} [dict values [dict map {k v} $near {list $k $v}]]] 0 9] {
      puts "leaf near [$inst getName]: $entry"
    }
    error "[$inst getName]: no clock leaf with a load to spare within [microns $limit] um"
  }
  lassign $best leaf span
  [$inst findITerm CLK] connect $leaf
  puts [format "%s: clock from %s, %d loads, span %.1f um" [$inst getName] [$leaf getName] \
    [llength [$leaf getITerms]] [microns $span]]

  set nearest ""
  foreach name [dict get $alike RESET_B] {
    set other [$block findInst $name]
    set d [distance [$other getLocation] $here]
    if {$nearest eq "" || $d < [lindex $nearest 1]} {
      set nearest [list $other $d]
    }
  }
  if {$nearest eq ""} {
    error "[$inst getName]: no register on the same reset"
  }
  set reset [nearest_net [[[lindex $nearest 0] findITerm RESET_B] getNet] $here]
  [$inst findITerm RESET_B] connect $reset
  puts "[$inst getName]: reset from [$reset getName], as [[lindex $nearest 0] getName]"

  set next ""
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other findITerm SCD] eq "NULL"} {
      continue
    }
    set d [distance [$other getLocation] $here]
    if {$next eq "" || $d < [lindex $next 1]} {
      set next [list $other $d]
    }
  }
  if {$next eq ""} {
    error "[$inst getName]: no scan flop on its clock leaf"
  }
  set next [lindex $next 0]
  set scan_in [[$next findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts "[$inst getName]: scan in from [$scan_in getName], scan out to [$next getName]"
  dict for {pin ref} [dict get $register inputs] {
    if {$pin in {CLK RESET_B}} {
      continue
    }
    [$inst findITerm $pin] connect [find_net $ref]
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}
if {[clock_drivers] ne $clock_cells_before} {
  error "the patch changed the clock tree's cells"
}

# SIZES
# A new gate whose output net spans more than 500 um takes the next drive
# strength that the kit has, and more than 1,000 um the one after, so that
# its load stays within the kit's limits without repair buffers.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [cell_point [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
foreach inst $new_cells {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set span [microns [net_span $output]]
  set steps [expr {$span > 1000 ? 2 : ($span > 500 ? 1 : 0)}]
  set name [[$inst getMaster] getName]
  regexp {^(.*)_(\d+)$} $name -> base drive
  set sizes {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${base}_(\\d+)\$" [$master getName] -> size] && $size > $drive} {
        lappend sizes $size
      }
    }
  }
  set sizes [lsort -integer $sizes]
  if {$steps > 0 && [llength $sizes] > 0} {
    set size [lindex $sizes [expr {min($steps, [llength $sizes]) - 1}]]
    $inst swapMaster [$db findMaster ${base}_$size]
    puts [format "sized: %s %s -> %s_%s, output net %.0f um" [$inst getName] $name $base $size $span]
  }
}

# LEGALIZATION
# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$::env(EVICT_FROM_BLOCKAGES)} {
  evict_from_blockages
}
detailed_placement -max_displacement 200
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
foreach inst $new_insts {
  puts [format "placed: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap v [$inst getLocation] {microns $v}]]
}

# ROUTE
# Every net with a new, moved or removed pin is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) != [llength [$net getITerms]]} {
    if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      dict set touched $name $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $reports/eco_rerouted.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "nets routed again: [dict size $touched]"

# Non-default rules stop the incremental router on a clock net (GRT-0183).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_patch_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $reports/eco_patch_antennas.txt]
puts "antenna violations after the patch: $antennas"

save_stage $::env(ECO_OUTPUT)
