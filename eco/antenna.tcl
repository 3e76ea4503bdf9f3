source flow/scripts/open.tcl
set ::clock_tree_built 1
open_stage $::env(ANTENNA_ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(RUN_DIR)/reports
file mkdir $reports
set start [clock seconds]

set partitions {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  error "no instance of $::env(PARTITION_MASTER) in $::env(ANTENNA_ECO_INPUT)"
}

# NETS TO PARTITION INPUTS
# Written before any edit, so that the step's goals (diodes, nets routed
# again) can be set from it.
set input_nets {}
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
      dict lappend input_nets [$net getName] "[$partition getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set rows {}
set shared_nets 0
set shared_pins 0
dict for {name pins} $input_nets {
  set count [llength [lsort -unique [lmap pin $pins {lindex [split $pin /] 0}]]]
  lappend rows [list $name [llength $pins] $count $pins]
  if {$count > 1} {
    incr shared_nets
    incr shared_pins [llength $pins]
  }
}
set file [open $reports/partition_input_nets.txt w]
puts $file [format "%-24s %5s %11s  %s" net pins partitions "partition pins"]
foreach row [lsort -integer -decreasing -index 1 [lsort -index 0 $rows]] {
  lassign $row name pins count names
  puts $file [format "%-24s %5d %11d  %s" $name $pins $count [join $names]]
}
puts $file ""
puts $file "nets to partition inputs: [dict size $input_nets]"
puts $file "nets to several partitions: $shared_nets, with $shared_pins partition input pins"
close $file
puts "nets to partition inputs: [dict size $input_nets]"
puts "nets to several partitions: $shared_nets, with $shared_pins partition input pins"

# PARTITION PIN ANTENNA VALUES
# Release 1.1's abstract has none, so the master takes them from the ECO's
# copy of the abstract. check_antennas counts the gate and diffusion areas
# of a macro pin, and leaves ANTENNAPARTIALMETALAREA out of the ratio.
set masters [lsort -unique [lmap inst $partitions {$inst getMaster}]]
if {[llength $masters] != 1} {
  error "the partitions use [llength $masters] masters named $::env(PARTITION_MASTER)"
}
set master [lindex $masters 0]
set own_metal {}
set gate_area {}
set pin ""
set file [open $::env(PARTITION_ANTENNA_LEF) r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "$::env(PARTITION_ANTENNA_LEF) names pin $pin, which $::env(PARTITION_MASTER) lacks"
    }
    if {[$mterm hasDefaultAntennaModel]} {
      error "$::env(PARTITION_MASTER) already carries antenna values on $pin"
    }
  } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {ANTENNAGATEAREA ([0-9.]+) ;} $line -> area]} {
    [$mterm createDefaultAntennaModel] addGateAreaEntry $area
    dict set gate_area $pin $area
  } elseif {[regexp {ANTENNADIFFAREA ([0-9.]+) ;} $line -> area]} {
    $mterm addDiffAreaEntry $area
  } elseif {[regexp {ANTENNAPARTIALMETALAREA ([0-9.]+) LAYER (\S+) ;} $line -> area layer]} {
    $mterm addPartialMetalAreaEntry $area [$tech findLayer $layer]
    dict set own_metal $pin [[$tech findLayer $layer] getRoutingLevel] $area
  }
}
close $file
puts "partition pins with a gate area: [dict size $gate_area]"
if {[dict size $gate_area] == 0} {
  error "$::env(PARTITION_ANTENNA_LEF) gives no gate area"
}

# PARTITION METAL
# The ratio of a gate inside the partition also holds the partition's own
# wire up to that layer, which check_antennas does not add. Each partition
# input pin's ratio from the check of its net, with that metal over its gate
# area added, is held to the ratio that the check requires there; a pin that
# passes the check and misses it so gets a diode of its own beside the pin.
proc own_ratio {pin level} {
  set area 0.0
  if {[dict exists $::own_metal $pin]} {
    dict for {metal_level metal} [dict get $::own_metal $pin] {
      if {$metal_level <= $level} {
        set area [expr {$area + $metal}]
      }
    }
  }
  return [expr {$area / [dict get $::gate_area $pin]}]
}

proc partition_pins_over {nets report} {
  set over {}
  set out [open $report w]
  puts $out [format "%-28s %-9s %9s %9s %9s %9s" pin layer checked own total required]
  foreach name $nets {
    set text $::reports/antenna_net.txt
    check_antennas -net $name -verbose -report_file $text
    set file [open $text r]
    set pin ""
    set layer ""
    set ratio ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> iterm master]} {
        set pin [expr {$master eq $::env(PARTITION_MASTER) ? $iterm : ""}]
      } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        set ratio ""
      } elseif {$pin ne "" && [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
      } elseif {$pin ne "" && $ratio ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
        set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        if {$level == 0 || $required <= 0} {
          set ratio ""
          continue
        }
        set own [own_ratio [lindex [split $pin /] 1] $level]
        set total [expr {$ratio + $own}]
        puts $out [format "%-28s %-9s %9.2f %9.2f %9.2f %9.2f" $pin $layer $ratio $own $total $required]
        if {$total >= $required} {
          dict set over $pin $name
        }
        set ratio ""
      }
    }
    close $file
  }
  close $out
  return $over
}

# ROUNDS
# Each round repairs what check_antennas finds with repair_antennas, puts a
# diode beside each partition pin that only the partition's metal takes
# over the ratio, legalizes only the new diodes and routes only their nets
# again.
set legalize_options {}
if {$::env(GRT_DPL_MAX_DISPLACEMENT) ne ""} {
  set legalize_options [list -max_displacement $::env(GRT_DPL_MAX_DISPLACEMENT)]
}
remove_fillers
set added 0
set rerouted {}
set round 0
set violations [check_antennas -report_file $reports/antenna_eco_0.txt]
set over [partition_pins_over [dict keys $input_nets] $reports/antenna_eco_partition_0.txt]
puts "round 0: antenna violations $violations, partition pins over with their own metal [dict size $over]"
set violations_before $violations
set over_before [dict size $over]
while {($violations > 0 || [dict size $over] > 0) && $round < $::env(ANTENNA_FIX_ROUNDS)} {
  set checked [violating_pins $reports/antenna_eco_$round.txt]
  incr round
  array unset before
  foreach inst [$block getInsts] {
    set before([$inst getName]) 1
  }
  global_route -start_incremental

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$violations > 0} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1
  }
  set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set own 0
  dict for {pin name} $over {
    if {[dict exists $checked $pin]} {
      continue
    }
    set slash [string first / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    set diode [odb::dbInst_create $block $diode_master "antenna_eco_${round}_$own"]
    [$diode findITerm A] connect [$block findNet $name]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr own
  }
  if {$own > 0} {
    if {$::env(EVICT_FROM_BLOCKAGES)} {
      evict_from_blockages
    }
    detailed_placement {*}$legalize_options
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  set nets {}
  set new 0
  foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])]} {
      continue
    }
    incr new
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {$new == 0} {
    error "antenna violations left, and no diode added in round $round"
  }
  incr added $new
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
  }
  puts "round $round: diodes added $new ([expr {$new - $own}] by repair_antennas, $own beside partition pins), nets routed again [dict size $nets]"

  # Non-default rules stop the incremental router on clock nets (GRT-0183).
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/antenna_eco_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file $reports/antenna_eco_$round.txt]
  set over [partition_pins_over [dict keys $input_nets] $reports/antenna_eco_partition_$round.txt]
  puts "round $round: antenna violations $violations, partition pins over with their own metal [dict size $over]"
}
global_connect

puts "antenna violations: $violations_before before, $violations after"
puts "partition pins over with their own metal: $over_before before, [dict size $over] after"
puts "cells added: $added"
puts "nets routed again: [dict size $rerouted] ([join [dict keys $rerouted]])"
puts "antenna step time: [expr {[clock seconds] - $start}] s"

save_stage $::env(ANTENNA_ECO_OUTPUT)
