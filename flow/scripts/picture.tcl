source flow/scripts/open.tcl
read_kit
read_db $::env(RUN_DIR)/$::env(PICTURE_STAGE).odb

# OUTLINES
set out [open $::env(RUN_DIR)/reports/$::env(PICTURE_STAGE).boxes w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind cell
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  }
  # PICTURE_MARK, where set, names cells to show in red
  if {[info exists ::env(PICTURE_MARK)]} {
    foreach pattern $::env(PICTURE_MARK) {
      if {[string match $pattern [$inst getName]]} {
        set kind mark
      }
    }
  }
  puts $out "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
close $out
