source flow/scripts/open.tcl
open_stage 2_6_spares

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# LEVEL HOOKS
if {[level_file units.tcl] ne ""} {
  source [level_file units.tcl]
}

# GLOBAL PLACEMENT
# Scan pins are still open here. Where GPL_TIMING_DRIVEN is set the placer
# weighs the functional paths as well. The routability mode inflates cells
# where it sees congestion; at the top it pushed about a thousand cells of
# an error-power unit over a partition into the north strip, so the top
# leaves it off.
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
if {[info exists ::env(GPL_TIMING_DRIVEN)] && $::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options
if {[level_file units_after.tcl] ne ""} {
  source [level_file units_after.tcl]
}

# Partial blockages only steer the global placer. The legalizer takes them
# as full blockages, so they are removed once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

save_stage 3_1_global
