source flow/scripts/open.tcl
open_stage 2_3_pins

# SCAN FLOPS
# The chains are stitched by location after global placement, so only the
# cells are swapped here.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

save_stage 2_4_scan
