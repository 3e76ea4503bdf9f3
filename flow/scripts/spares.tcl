source flow/scripts/open.tcl
open_stage 2_5_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# GROUP CONTENTS
# Cells in placement order, with the tie cell that holds each input low.
# No tie cell drives more than seven pins, under the kit's fanout limit.
set members {
  flop_0  sg13g2_sdfrbpq_1    {D tie_0}
  flop_1  sg13g2_sdfrbpq_1    {D tie_0}
  tie_0   sg13g2_tielo        {}
  nand2_0 sg13g2_nand2_1      {A tie_0 B tie_0}
  nand2_1 sg13g2_nand2_1      {A tie_0 B tie_0}
  nor2_0  sg13g2_nor2_1       {A tie_0 B tie_1}
  tie_1   sg13g2_tielo        {}
  nor2_1  sg13g2_nor2_1       {A tie_1 B tie_1}
  a21oi   sg13g2_a21oi_1      {A1 tie_1 A2 tie_1 B1 tie_1}
  o21ai   sg13g2_o21ai_1      {A1 tie_1 A2 tie_2 B1 tie_2}
  tie_2   sg13g2_tielo        {}
  mux2    sg13g2_mux2_1       {A0 tie_2 A1 tie_2 S tie_2}
  xor2    sg13g2_xor2_1       {A tie_2 B tie_2}
  inv_0   sg13g2_inv_1        {A tie_3}
  inv_1   sg13g2_inv_1        {A tie_3}
  tie_3   sg13g2_tielo        {}
  buf     sg13g2_buf_4        {A tie_3}
  delay   sg13g2_dlygate4sd3_1 {A tie_3}
  diode_0 sg13g2_antennanp    {}
  diode_1 sg13g2_antennanp    {}
}

# Cells packed into rows no wider than the limit, as offsets from the
# group's lower left corner.
proc group_layout {limit} {
  global members row_height
  set layout {}
  set x 0
  set row 0
  set width 0
  foreach {name master pins} $members {
    set cell_width [[[ord::get_db] findMaster $master] getWidth]
    if {$x > 0 && $x + $cell_width > $limit} {
      set row [expr {$row + 1}]
      set x 0
    }
    lappend layout [list $name $master $x $row]
    set x [expr {$x + $cell_width}]
    set width [expr {max($width, $x)}]
  }
  return [list $layout $width [expr {($row + 1) * $row_height}]]
}

# FREE AREA
# A group must lie on rows and off every hard blockage and macro halo.
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend hard [$blockage getBBox]
  }
}
foreach macro [macro_insts] {
  lappend hard [$macro getBBox]
}

proc overlaps {x0 y0 x1 y1 box} {
  return [expr {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]}]
}

proc on_rows {x0 y0 x1 y1} {
  global row_height
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    set covered 0
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

set groups {}
set taken {}
set gap [dbu 2]

# The legal spot nearest a wanted centre: rows and sites of the core grid,
# off blockages and at least 2 um from other groups.
proc find_spot {x y width height} {
  global hard taken gap row_height site_width block
  set core [$block getCoreArea]
  set limit [dbu 60]
  set best {}
  for {set dy 0} {$dy <= $limit} {incr dy $row_height} {
    for {set dx 0} {$dx <= $limit} {incr dx [expr {10 * $site_width}]} {
      if {$best ne "" && $dx + $dy >= [lindex $best 0]} {
        continue
      }
      foreach sx [list $dx [expr {-$dx}]] {
        foreach sy [list $dy [expr {-$dy}]] {
          set x0 [expr {$x + $sx - $width / 2}]
          set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
          set y0 [expr {$y + $sy - $height / 2}]
          set y0 [expr {[$core yMin] + round(double($y0 - [$core yMin]) / $row_height) * $row_height}]
          set x1 [expr {$x0 + $width}]
          set y1 [expr {$y0 + $height}]
          if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            continue
          }
          set clear 1
          foreach box $hard {
            if {[overlaps $x0 $y0 $x1 $y1 $box]} {
              set clear 0
              break
            }
          }
          foreach other $taken {
            lassign $other ox0 oy0 ox1 oy1
            if {$x0 < $ox1 + $gap && $x1 + $gap > $ox0 && $y0 < $oy1 + $gap && $y1 + $gap > $oy0} {
              set clear 0
              break
            }
          }
          if {$clear && [on_rows $x0 $y0 $x1 $y1]} {
            set best [list [expr {$dx + $dy}] $x0 $y0]
          }
        }
      }
    }
  }
  return [lrange $best 1 2]
}

# Each entry: centre in um, row width limit in um, clock net.
proc want_group {x y limit clock} {
  global groups taken
  lassign [group_layout [dbu $limit]] layout width height
  set spot [find_spot [dbu $x] [dbu $y] $width $height]
  if {$spot eq ""} {
    puts "no spot for a spare group near $x $y"
    return 0
  }
  lassign $spot x0 y0
  lappend taken [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
  lappend groups [list $x0 $y0 $width $height $layout $clock]
  return 1
}

# GRID
# SPARE_GRID: boxes in um, each with its count of columns and rows; a group
# sits at the centre of each cell of the box's grid.
set width_limit $::env(SPARE_ROW_WIDTH)
foreach grid $::env(SPARE_GRID) {
  lassign $grid x0 y0 x1 y1 columns rows limit
  if {$limit eq ""} {
    set limit $width_limit
  }
  set pitch_x [expr {($x1 - $x0) / double($columns)}]
  set pitch_y [expr {($y1 - $y0) / double($rows)}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      want_group [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($row + 0.5) * $pitch_y}] \
        $limit $::env(SPARE_CLOCK)
    }
  }
}

# Groups of another clock, beside their domain's logic (top: reg_clk).
if {[info exists ::env(SPARE_DOMAIN_GROUPS)]} {
  foreach entry $::env(SPARE_DOMAIN_GROUPS) {
    lassign $entry x y clock
    if {![want_group $x $y $width_limit $clock]} {
      error "no spot for the $clock spare group"
    }
  }
}

# REACH
# Row centres every 10 um stand for the cells to come. Where one lies
# further than SPARE_REACH (x plus y) from every group, a group is added
# there, until none does.
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] + $row_height / 2}]
  for {set x [expr {[$box xMin] + [dbu 5]}]} {$x < [$box xMax]} {incr x [dbu 10]} {
    set free 1
    foreach hard_box $hard {
      if {[overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $hard_box]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples [list $x $y]
    }
  }
}

proc worst_sample {} {
  global samples groups
  set worst {-1 0 0}
  set centres [lmap group $groups {
    lassign $group x0 y0 width height
    list [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]
  }]
  foreach sample $samples {
    lassign $sample x y
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}

set grid_groups [llength $groups]
set reach [dbu $::env(SPARE_REACH)]
while {1} {
  lassign [worst_sample] distance x y
  puts [format "farthest row point from a group: %.1f um at %.1f %.1f" \
    [microns $distance] [microns $x] [microns $y]]
  if {$distance <= $reach} {
    break
  }
  if {![want_group [microns $x] [microns $y] $width_limit $::env(SPARE_CLOCK)]} {
    error "no spot for a spare group near [microns $x] [microns $y]"
  }
}
puts "spare groups: $grid_groups on the grid, [expr {[llength $groups] - $grid_groups}] added for reach"

# CELLS
# Groups are numbered west to east, then south to north. They are fixed,
# so that placement and repair leave them; the clock tree builder still
# takes their flops as sinks. Reset, scan input and scan enable are
# connected once the cells around them are placed (scan_chains.tcl).
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $groups]]
set report [open $::env(RUN_DIR)/reports/spare_groups.txt w]
set index 0
foreach group $ordered {
  lassign $group x0 y0 width height layout clock
  set prefix [format "spare_g%02d" $index]
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} {
    error "no clock net $clock"
  }
  set ties {}
  foreach entry $layout {
    lassign $entry name master x row
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    set y [expr {$y0 + $row * $row_height}]
    foreach candidate [$block getRows] {
      if {[[$candidate getBBox] yMin] == $y} {
        $inst setOrient [$candidate getOrient]
        break
      }
    }
    $inst setLocation [expr {$x0 + $x}] $y
    $inst setPlacementStatus FIRM
    if {[string match tie_* $name]} {
      set net [odb::dbNet_create $block ${prefix}_${name}_low]
      [$inst findITerm L_LO] connect $net
      dict set ties $name $net
    }
  }
  foreach {name master pins} $members {
    set inst [$block findInst ${prefix}_$name]
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [dict get $ties $tie]
    }
    if {[string match flop_* $name]} {
      [$inst findITerm CLK] connect $clock_net
    }
  }
  puts $report [format "%s %.2f %.2f %s" $prefix [microns [expr {$x0 + $width / 2}]] \
    [microns [expr {$y0 + $height / 2}]] $clock]
  incr index
}
close $report
puts "spare cells placed: $index groups"
global_connect

save_stage 2_6_spares
