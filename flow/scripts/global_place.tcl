source flow/scripts/open.tcl
open_stage 2_5_pdn

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# GLOBAL PLACEMENT
# Scan pins are still open here, so the placer runs without timing.
global_placement -density $::env(PLACE_DENSITY) -routability_driven

# Partial blockages only steer the global placer. The legalizer takes them
# as full blockages, so they are removed once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

save_stage 3_1_global
