source flow/scripts/open.tcl
source flow/scripts/spare_resets.tcl
open_stage 3_1_global
source [level_file scan_plan.tcl]

set block [ord::get_db_block]
set stripe [dbu 20]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# The net behind an input's port buffer. buffer_ports skips an input that
# had no load after synthesis, such as a scan input whose chain holds only
# flops that the flow stitches; such an input gets a port buffer here, beside
# its pin, with its former loads moved behind it.
proc inside_net {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] eq $::env(PORT_BUFFER)} {
      return [[$inst findITerm X] getNet]
    }
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] \
    "input_buffer_[string map {[ _ ] {}} $name]"]
  set inside [odb::dbNet_create $block "[$net getName]_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inside
  }
  [pin_of $buffer A] connect $net
  [pin_of $buffer X] connect $inside
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "port buffer added on $name"
  return $inside
}

# Flops in stripes of 20 um, west to east in one stripe and back in the next.
proc serpentine {flops direction} {
  global stripe
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $stripe}]
    if {$direction eq "down"} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $sorted { lindex $entry 3 }]
}

# A tie cell that only drove a rewired pin is removed with its net.
proc release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  set left [$net getITerms]
  if {[llength $left] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex $left 0]
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

# FLOPS BY CLOCK
# Every flop that scan_replace swapped has SCE and SCD. The clock gate has an
# SCE pin too, but it is a latch and is no part of a chain.
set enable [inside_net scan_en]
set by_clock [scan_flops_by_clock [lsort -unique [lmap chain $scan_plan { dict get $chain clock }]]]

# SPARE RESETS
# See flow/scripts/spare_resets.tcl.
set spares [dict size [vote_spare_resets $by_clock $::env(RUN_DIR)/reports/spare_resets.txt]]
puts "spare flops given a reset: $spares"

# CHAINS
# The flops of one clock are shared out by columns, west to east in plan
# order. Each chain climbs the west half of its column and comes back down
# the east half, so it starts and ends near the south edge.
set report [open $::env(RUN_DIR)/reports/scan_chains.txt w]
dict for {clock flops} $by_clock {
  set chains {}
  foreach chain $scan_plan {
    if {[dict get $chain clock] eq $clock} {
      lappend chains $chain
    }
  }
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [center $inst] 0] $inst }]]
  set share [expr {double([llength $by_x]) / [llength $chains]}]
  set orders {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set first [expr {round($index * $share)}]
    set last [expr {round(($index + 1) * $share) - 1}]
    set column [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
    set half [expr {[llength $column] / 2}]
    lappend orders [concat [serpentine [lrange $column 0 [expr {$half - 1}]] up] \
                           [serpentine [lrange $column $half end] down]]
  }

  # A synchronizer's first stage must drive nothing but its second stage, so
  # it is moved to shift straight into that stage, whose D is already its Q.
  if {[info exists ::env(SCAN_SYNC_FIRST)]} {
    foreach inst $flops {
      if {![string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
        continue
      }
      set stage_net [[pin_of $inst Q] getNet]
      set second NULL
      foreach iterm [$stage_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
          set second [$iterm getInst]
        }
      }
      if {$second eq "NULL"} {
        error "no second stage behind [$inst getName]"
      }
      set orders [lmap order $orders { lsearch -all -inline -exact -not $order $inst }]
      set orders [lmap order $orders {
        set at [lsearch -exact $order $second]
        if {$at >= 0} {
          set order [linsert $order $at $inst]
        }
        set order
      }]
    }
  }

  set index 0
  foreach chain $chains order $orders {
    set from [inside_net [dict get $chain in]]

    # A partition chain comes first: the RTL ties the partition's scan input
    # to the chain's scan input pin, and the top's flops follow its scan
    # output.
    if {[dict exists $chain through]} {
      lassign [dict get $chain through] name bit
      set partition [$block findInst $name]
      set partition_in [pin_of $partition "scan_in\[$bit\]"]
      if {[$partition_in getNet] ne $from} {
        error "$name scan_in\[$bit\] is not on [dict get $chain in] in the netlist"
      }
      set partition_out [pin_of $partition "scan_out\[$bit\]"]
      if {[$partition_out getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan_out_$bit"]
        $partition_out connect $net
      }
      set from [$partition_out getNet]
    }

    foreach inst $order {
      set scan_in [pin_of $inst SCD]
      release $scan_in
      $scan_in connect $from
      set scan_enable [pin_of $inst SCE]
      release $scan_enable
      $scan_enable connect $enable
      set from [[pin_of $inst Q] getNet]

      # A spare flop's output is open until its chain takes it.
      if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "[$inst getName]_q"]
        [pin_of $inst Q] connect $from
      }
    }

    # The port buffer of the scan output now takes the chain's end. Where
    # there is none, one is added at the last flop.
    set out [port_net [dict get $chain out]]
    set buffer NULL
    foreach iterm [$out getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
        set buffer [$iterm getInst]
      } else {
        release $iterm
      }
    }
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] \
        "scan_out_buffer_${clock}_$index"]
      [pin_of $buffer X] connect $out
      lassign [center [lindex $order end]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    release [pin_of $buffer A]
    [pin_of $buffer A] connect $from

    puts $report "chain [dict get $chain in] -> [dict get $chain out] clock $clock flops [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    incr index
  }
}
close $report

save_stage 3_2_chains
