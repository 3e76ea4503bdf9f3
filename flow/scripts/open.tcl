# LEVEL FILES
# A file of the selected outline's folder replaces the level's own.
proc level_file {name} {
  set level flow/[string tolower $::env(DESIGN_NAME)]
  foreach path [list $level/outline-$::env(OUTLINE)/$name $level/$name] {
    if {[file exists $path]} {
      return $path
    }
  }
  return ""
}

# KIT
proc read_kit {} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# DESIGN
proc open_netlist {netlist} {
  read_kit
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
  read_constraints
}

proc open_stage {stage} {
  read_kit
  read_db $::env(RUN_DIR)/$stage.odb
  read_constraints
}

proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The level's own layer RC, fitted to its routed extraction, replaces the
  # platform's where the level has one.
  if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne ""} {
    source $::env(LAYER_RC)
  }
}

proc save_stage {stage} {
  write_db $::env(RUN_DIR)/$stage.odb
}

# UNITS
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# QUERIES
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {pattern} {
  set found {}
  foreach inst [macro_insts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# EXTRACTION
# The kit's rules give nominal RC. The slow corner takes 12% more
# capacitance and the fast corner 12% less, each written to its own SPEF and
# read for its own corner. The technology LEF gives the cuts no resistance,
# so the kit's via resistances are set first.
proc extract_routed {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set base $::env(RUN_DIR)/parasitics
  file mkdir $base
  write_spef $base/typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $base/slow.spef
  # adjust_rc scales the extraction itself, not the last adjustment.
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $base/fast.spef
  read_parasitics
}

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RUN_DIR)/parasitics/$corner.spef
  }
}

# CELLS UNDER BLOCKAGES
# Each placed cell over a hard placement blockage or a macro moves to the
# nearest point beside them in one of the four directions, ahead of
# legalization, which then only settles it on a row nearby.
proc blocked_box {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[lindex $box 0] < $x1 && [lindex $box 2] > $x0 && [lindex $box 1] < $y1 && [lindex $box 3] > $y0} {
      return $other
    }
  }
  return {}
}
proc evict_from_blockages {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set here [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[blocked_box $here $boxes] eq {}} {
      continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set best {}
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      lassign $here x0 y0
      for {set step 0} {$step < 20} {incr step} {
        set hit [blocked_box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] $boxes]
        if {$hit eq {}} {
          break
        }
        lassign $hit bx0 by0 bx1 by1
        if {$dx < 0} { set x0 [expr {$bx0 - $width}] }
        if {$dx > 0} { set x0 $bx1 }
        if {$dy < 0} { set y0 [expr {$by0 - $height}] }
        if {$dy > 0} { set y0 $by1 }
      }
      if {$hit ne {} || $x0 < [$core xMin] || $y0 < [$core yMin] \
          || $x0 + $width > [$core xMax] || $y0 + $height > [$core yMax]} {
        continue
      }
      set distance [expr {abs($x0 - [lindex $here 0]) + abs($y0 - [lindex $here 1])}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x0 $y0]
      }
    }
    if {$best eq {}} {
      error "no place beside the blockages for [$inst getName]"
    }
    lassign $best distance x0 y0
    puts [format "moved out of a blockage: %s by %.1f um" [$inst getName] [microns $distance]]
    $inst setLocation $x0 $y0
    incr moved
  }
  puts "cells moved out of blockages: $moved"
}

# Global-route capacity per layer: Metal2, Metal3 and the layers above.
proc adjust_layers {} {
  set tech [[ord::get_db] getTech]
  set min [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set max [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $min || $level > $max} {
      continue
    }
    switch [$layer getName] {
      Metal2 { set adjustment $::env(ROUTE_ADJUST_METAL2) }
      Metal3 { set adjustment $::env(ROUTE_ADJUST_METAL3) }
      default { set adjustment $::env(ROUTE_ADJUST_UPPER) }
    }
    set_global_routing_layer_adjustment [$layer getName] $adjustment
  }
}

# ANTENNA DIODES
# The gate pins over the antenna ratio in a check_antennas report, as a dict
# of pin and net names.
proc violating_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antenna report: a violation outside a net and pin: $line"
      }
      dict set pins $pin $net
    }
  }
  close $file
  return $pins
}

# A diode beside each gate pin of the report, on the pin's net, left for
# legalization. The diodes are named PREFIX_N; the nets that get one are
# returned.
proc add_antenna_diodes {report prefix} {
  return [add_diodes [violating_pins $report] $prefix]
}

# The same for a dict of gate pins and their nets.
proc add_diodes {pins prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set nets {}
  set count 0
  dict for {pin net_name} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "antenna report names $pin on $net_name, which the database lacks"
    }
    # A stage run again on its own output finds its earlier diodes' names.
    while {[$block findInst ${prefix}_$count] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $master "${prefix}_$count"]
    if {$diode eq "NULL"} {
      error "diode ${prefix}_$count could not be created"
    }
    [$diode findITerm A] connect $net
    # A macro's pin gets its diode at the pin itself, which legalization
    # then moves just outside the macro's keep-out.
    if {[[$inst getMaster] isBlock]} {
      set box [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    } else {
      lassign [$inst getLocation] x y
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend nets $net
    incr count
  }
  return $nets
}

# ANTENNA MARGIN
# check_antennas counts a macro pin's gate and diffusion areas but not its
# ANTENNAPARTIALMETALAREA, the macro's own wire behind the pin, which a
# memory's LEF and the partition's give. The largest gate area and that
# metal by routing level of every pin of the LEFs in ADDITIONAL_LEFS, by
# master and pin.
proc macro_pin_areas {} {
  set areas {}
  set tech [ord::get_db_tech]
  foreach lef $::env(ADDITIONAL_LEFS) {
    set macro ""
    set pin ""
    set file [open $lef r]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO (\S+)} $line -> macro]} {
      } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin eq "" || $macro eq ""} {
        continue
      } elseif {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
        if {![dict exists $areas $macro $pin gate] || $area > [dict get $areas $macro $pin gate]} {
          dict set areas $macro $pin gate $area
        }
      } elseif {[regexp {ANTENNAPARTIALMETALAREA ([0-9.]+) LAYER (\S+)} $line -> area layer]} {
        dict set areas $macro $pin metal [[$tech findLayer $layer] getRoutingLevel] $area
      }
    }
    close $file
  }
  return $areas
}

# Every net is checked, and each gate pin whose ratio on some layer exceeds
# ANTENNA_LIMIT_SHARE of the ratio required there is listed in NAME.txt with
# its worst layer. A macro pin's cumulative ratio also holds the macro's own
# metal up to that layer. The full report lists every net
# and is removed once read. Returns a dict of the pins over and their nets.
proc antenna_margin {name} {
  set full $name.full.txt
  set violations [check_antennas -verbose -report_file $full]
  set share $::env(ANTENNA_LIMIT_SHARE)
  set macros [macro_pin_areas]
  set tech [ord::get_db_tech]
  set worst {}
  set net ""
  set pin ""
  set own {}
  # The report has some two million lines at the partition, so each line is
  # told apart by its first word before anything else is read from it.
  set file [open $full r]
  while {[gets $file line] >= 0} {
    set text [string trim $line]
    switch -glob -- $text {
      "Required ratio:*" {
        if {$net eq "" || $pin eq "" || [scan $text "Required ratio: %f (%\[^)\])" required basis] != 2} {
          error "antenna report: a ratio outside a net and pin, or unread: $line"
        }
        if {$required <= 0} {
          continue
        }
        if {$basis eq "Cumulative area" && [dict exists $own metal]} {
          set level [[$tech findLayer $layer] getRoutingLevel]
          dict for {metal_level area} [dict get $own metal] {
            if {$metal_level <= $level} {
              set ratio [expr {$ratio + $area / [dict get $own gate]}]
            }
          }
        }
        set fraction [expr {$ratio / $required}]
        if {$fraction > $share && (![dict exists $worst $pin] || $fraction > [lindex [dict get $worst $pin] 0])} {
          dict set worst $pin [list $fraction $net $layer $ratio $required]
        }
      }
      "Partial area ratio:*" -
      "Cumulative area ratio:*" {
        if {[scan [string range $text [string first : $text]+1 end] %f ratio] != 1} {
          error "antenna report: unread ratio: $line"
        }
      }
      "Layer:*" {
        set layer [string trim [string range $text 6 end]]
      }
      "Pin:*" {
        if {![regexp {^Pin:\s+(\S+) \((\S+)\)$} $text -> pin master]} {
          error "antenna report: unread pin: $line"
        }
        set own {}
        set port [string range $pin [expr {[string last / $pin] + 1}] end]
        if {[dict exists $macros $master $port gate]} {
          set own [dict get $macros $master $port]
        }
      }
      "Net:*" {
        set net [string trim [string range $text 4 end]]
        set pin ""
      }
    }
  }
  close $file
  file delete $full
  if {$violations > 0 && [dict size $worst] == 0} {
    error "antenna report: $violations nets break the rule, and no pin was read over the share"
  }

  set pins {}
  set nets {}
  set out [open $name.txt w]
  puts $out [format "%-48s %-24s %-8s %9s %9s %6s" pin net layer ratio required share]
  foreach row [lsort -real -decreasing -index 1 [lmap {pin row} $worst {list $pin {*}$row}]] {
    lassign $row pin fraction net layer ratio required
    puts $out [format "%-48s %-24s %-8s %9.2f %9.2f %6.3f" $pin $net $layer $ratio $required $fraction]
    dict set pins $pin $net
    dict set nets $net 1
  }
  puts $out "antenna violations: $violations"
  puts $out "gate pins over $share of their limit: [dict size $pins], on [dict size $nets] nets"
  close $out
  puts "antenna violations $violations, gate pins over $share of their limit [dict size $pins] on [dict size $nets] nets"
  return $pins
}

# Rounds of diodes: each puts a diode beside every gate pin over the share,
# legalizes only the new diodes, routes their nets again and checks every
# net once more, until no pin is over or ROUNDS have run. Diodes and
# reports are named after NAME and the round. Returns the pins still over.
proc antenna_rounds {name rounds} {
  set block [ord::get_db_block]
  set reports $::env(RUN_DIR)/reports
  set legalize_options {}
  if {$::env(GRT_DPL_MAX_DISPLACEMENT) ne ""} {
    set legalize_options [list -max_displacement $::env(GRT_DPL_MAX_DISPLACEMENT)]
  }
  set start [clock seconds]
  set round 0
  set diodes 0
  set routed {}
  set pins [antenna_margin $reports/${name}_0]
  while {[dict size $pins] > 0 && $round < $rounds} {
    incr round
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
      }
    }
    set nets [add_diodes $pins ${name}_$round]
    incr diodes [llength $nets]

    if {$::env(EVICT_FROM_BLOCKAGES)} {
      evict_from_blockages
    }
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement {*}$legalize_options
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect

    foreach net [lsort -unique $nets] {
      dict set routed [$net getName] 1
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
    set route_start [clock seconds]
    global_route -end_incremental
    detailed_route -output_drc $reports/${name}_drc.rpt -or_seed $::env(OR_SEED) \
      -droute_end_iter 64 -verbose 1
    puts "round $round: [llength $nets] diodes, route [expr {[clock seconds] - $route_start}] s"
    set pins [antenna_margin $reports/${name}_$round]
  }
  puts "antenna rounds: $round, diodes $diodes, nets routed again [dict size $routed], [expr {[clock seconds] - $start}] s"
  return $pins
}
