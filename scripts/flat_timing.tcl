proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc set_divider {spef} {
  set file [open $spef]
  set divider ""
  while {[gets $file line] >= 0 && ![string match "\*D_NET*" $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $file
  if {$divider eq ""} {
    error "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
}

proc loads {name} {
  if {[llength [get_ports -quiet $name]]} {
    return 1
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "report_parasitic_annotation names $name, which is no pin"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Drivers that reach no load (the tree's dummy loads, unused memory outputs,
# spare tie cells) need no parasitics and are not counted.
proc unannotated {report} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set missing {}
  set sections 0
  foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      set whole [expr {$partial eq ""}]
      incr sections
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      set driver $name
      if {$whole && [loads $name]} {
        lappend missing $name
      }
    } elseif {[regexp {^  (\S.*)$} $line -> name]} {
      lappend missing "$driver to $name"
    } elseif {[string trim $line] ne ""} {
      error "unread line in $report: $line"
    }
  }
  if {$sections != 2} {
    error "$report gives no counts"
  }
  return $missing
}

# Clock pins of the registers that sign-off leaves out of the mean clock
# arrival: every register inside a partition copy, and the memories.
proc uncounted_clock_pins {partitions} {
  set blocks {}
  foreach name $partitions {
    lappend blocks [get_full_name [get_cells $name]]
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[get_property [get_lib_cells -of_objects $instance] is_memory]} {
      lappend pins $pin
      continue
    }
    for {set parent [$instance parent]} {$parent ne [sta::top_instance]} {set parent [$parent parent]} {
      if {[get_full_name $parent] in $blocks} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

proc read_parasitics {} {
  # A flat layout's SPEF may name its divider '|', where '/' is part of
  # a name, so each file is read with its own divider.
  set_divider [setting FLAT_TOP_SPEF]
  read_spef [setting FLAT_TOP_SPEF]
  set_divider [setting FLAT_BAND_SPEF]
  foreach instance [setting FLAT_PARTITIONS] {
    read_spef -path $instance [setting FLAT_BAND_SPEF]
  }
  sta::set_path_divider /
}

proc session {} {
  set mode [setting SIGNOFF_MODE]
  set corner [setting FLAT_CORNER]
  set reports [setting FLAT_REPORTS]
  file mkdir $reports

  # LIBRARIES
  foreach liberty [setting FLAT_LIBERTY] {
    read_liberty $liberty
  }

  # NETLISTS
  # No abstract of the partition is read, so every copy links to the
  # partition's own netlist and the block is timed flat.
  foreach netlist [setting FLAT_NETLISTS] {
    read_verilog $netlist
  }
  link_design irc_top

  # PARASITICS
  # As in sign-off, the parasitics are read before the SDC, so that the
  # port budgets' reference is chosen on extracted clock latencies, and
  # again after it, because a load set by the SDC is timed wrongly until
  # the SPEF is read again.
  set dry [setting FLAT_DRY_RUN]
  if {$dry} {
    puts "DRY RUN: no parasitics, so these figures are no sign-off"
  } else {
    read_parasitics
  }

  # CONSTRAINTS
  # Sign-off reads the partitions and memories as blocks, so the mean clock
  # arrival and the reference register of the top's port budgets come from
  # the top's own registers. Linked flat, the partitions' registers would
  # move the mean and could become the reference, so their clock pins and
  # the memories' are held at 0, which leaves them no clock arrival, while
  # the SDC is read.
  set ::clock_tree_built 1
  set uncounted [uncounted_clock_pins [setting FLAT_PARTITIONS]]
  set_case_analysis 0 $uncounted
  foreach sdc [setting FLAT_SDC] {
    read_sdc $sdc
  }
  unset_case_analysis $uncounted

  # PORT REFERENCE
  write_sdc -no_timestamp $reports/constraints.sdc
  set excluded {}
  foreach pin $uncounted {
    dict set excluded [get_full_name $pin] 1
  }
  set file [open $reports/constraints.sdc]
  set references {}
  foreach line [split [read $file] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $file
  if {![dict size $references]} {
    error "$reports/constraints.sdc gives no port delay a reference pin"
  }
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      puts "port reference $clock $pin"
      if {[dict exists $excluded $pin]} {
        puts "FAIL flat timing $mode $corner: the port delays on $clock count from $pin,\
          a register that sign-off leaves out"
      }
    }
  }

  if {!$dry} {
    read_parasitics
    report_parasitic_annotation -report_unannotated > $reports/annotation.txt
    set missing [unannotated $reports/annotation.txt]
    set file [open $reports/unannotated.txt w]
    puts $file [join $missing \n]
    close $file
    if {[llength $missing]} {
      puts "FAIL flat timing $mode $corner: [llength $missing] loaded nets or loads without parasitics,\
        such as [join [lrange $missing 0 3] {, }] ($reports/unannotated.txt)"
    }
  }

  # SLACK
  foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {abs($worst) > 1e20} {
      puts "FAIL flat timing $mode $corner $check: no constrained path"
      continue
    }
    puts [format "RESULT %s %s %s wns %.3f tns %.3f" $mode $corner $check $worst $total]
    if {$worst < 0} {
      puts [format "FAIL flat timing %s %s %s: worst slack %.3f ns, total %.3f ns" \
              $mode $corner $check $worst $total]
    }
    report_checks -path_delay $side -group_path_count 10 -fields {slew cap input_pins fanout} \
      -format full_clock_expanded -digits 3 > $reports/$check.txt
  }

  # ENDPOINTS UNDER THE MARGIN
  # Each setup endpoint with less slack than FLAT_MARGIN, with the start of
  # its worst path (scripts/margin_cones.py groups them).
  set file [open $reports/margin_endpoints.txt w]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max [setting FLAT_MARGIN] -sort_by_slack] {
    puts $file [format "%.4f %s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $file
  check_setup -verbose > $reports/check_setup.txt
  puts "flat timing $mode $corner done"
}

if {[catch session error]} {
  puts "FAIL flat timing: $error"
  exit 1
}
exit 0
