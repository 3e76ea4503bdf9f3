# SPARE RESETS
# A spare flop takes the reset that most of the eight nearest flops of its
# clock take, counted by the source behind the reset buffers, and then the
# net that most of those flops sit on. Counted by net, a source whose flops
# sit on three branches of its tree lost to another with one branch (run
# release-13-top, group g36). Synchronizer and release-stage flops
# (SPARE_RESET_SKIP) and flops without a reset don't count: a spare on a
# stage's own output would toggle in shift, and one on a synchronizer would
# be released a cycle early. The chain stage votes once the flops are
# placed; a level whose later stages move flops votes again on its routed
# database (spare_resets_eco.tcl).

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan flops of each clock in clocks, as a dict. Every flop that
# scan_replace swapped has SCE and SCD. The clock gate has an SCE pin too,
# but it is a latch and is no part of a chain.
proc scan_flops_by_clock {clocks} {
  set by_clock [dict create]
  foreach clock $clocks {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
      }
    }
    dict set by_clock $clock $flops
  }
  return $by_clock
}

proc reset_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[pin_of [$driver getInst] A] getNet]
  }
}

# Connects each spare flop of by_clock to the reset of its vote, lists
# every spare flop and its reset in report, and returns a dict of the spare
# flops by name with their former and new reset nets.
proc vote_spare_resets {by_clock report} {
  set skip {}
  if {[info exists ::env(SPARE_RESET_SKIP)]} {
    set skip $::env(SPARE_RESET_SKIP)
  }
  set spare_report [open $report w]
  set given [dict create]
  dict for {clock flops} $by_clock {
    set neighbours {}
    foreach inst $flops {
      set name [$inst getName]
      if {[string match spare_* $name]} {
        continue
      }
      set excluded 0
      foreach pattern $skip {
        if {[string match $pattern $name]} {
          set excluded 1
        }
      }
      set net [[pin_of $inst RESET_B] getNet]
      if {$excluded || $net eq "NULL"} {
        continue
      }

      # Flops without a reset in the RTL have the pin at a tie cell.
      set tied 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend neighbours [concat [center $inst] [list $net [reset_source $net]]]
      }
    }
    foreach inst $flops {
      if {![string match spare_* [$inst getName]]} {
        continue
      }
      lassign [center $inst] x y
      set ranked [lsort -integer -index 0 [lmap entry $neighbours {
        list [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}] {*}[lrange $entry 2 3]
      }]]
      set nearest [lrange $ranked 0 7]
      set sources [dict create]
      foreach entry $nearest {
        dict incr sources [lindex $entry 2]
      }
      set source ""
      dict for {candidate count} $sources {
        if {$source eq "" || $count > [dict get $sources $source]} {
          set source $candidate
        }
      }
      set votes [dict create]
      foreach entry $nearest {
        if {[lindex $entry 2] eq $source} {
          dict incr votes [lindex $entry 1]
        }
      }
      set best ""
      dict for {net count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} {
          set best $net
        }
      }
      if {$best eq ""} {
        error "no reset net near [$inst getName]"
      }
      set pin [pin_of $inst RESET_B]
      set former [$pin getNet]
      $pin connect $best
      puts $spare_report "[$inst getName] [$best getName]"
      dict set given [$inst getName] [list $former $best]
    }
  }
  close $spare_report
  return $given
}
