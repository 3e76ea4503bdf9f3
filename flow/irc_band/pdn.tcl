source flow/scripts/open.tcl
open_stage 2_4_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the partition's supply pins, and the top reaches
# them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.6 -pitch 50.4 -offset 12.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MEMORY GRIDS
# The memories' supply pins run upright on Metal4. Metal5 straps cross them,
# with VDD! near the pin edge and VDDARRAY! beyond it both on VDD, and carry
# them up to the TopMetal1 straps.
define_pdn_grid -macro -name memory -cells $::env(SRAM_MASTERS) -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.16 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

save_stage 2_5_pdn
