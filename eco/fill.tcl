source flow/scripts/open.tcl
set ::clock_tree_built 1
open_stage $::env(ECO_FILL_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# RELEASE 1.1 FILL
# Each fill cell that the patch took out goes back under its own name where
# no new cell covers it, so that the base layers change only under the
# ECO's cells. The gaps left by new and removed cells get new fill cells.
set base {}
set file [open $::env(ECO_BASE_CELLS)]
while {[gets $file line] >= 0} {
  dict set base [lindex $line 0] 1
}
close $file

set rows {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

set restored 0
set covered {}
set file [open $::env(RUN_DIR)/eco_fill_cells.txt]
while {[gets $file line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set hit ""
  if {[dict exists $rows $y]} {
    foreach cell [dict get $rows $y] {
      lassign $cell left end other
      if {$left < $right && $end > $x} {
        set hit $other
        break
      }
    }
  }
  if {$hit ne ""} {
    lappend covered "$name $master_name $hit"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $file
set file [open $::env(RUN_DIR)/reports/eco_fill_covered.txt w]
puts $file [join $covered \n]
close $file
puts "fill cells put back: $restored, covered by new cells: [llength $covered]"

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
set added 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    incr added
  }
}
puts "new fill cells: $added"
check_placement
global_connect

save_stage $::env(ECO_OUTPUT)
