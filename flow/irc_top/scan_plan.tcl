# CHAINS
# Chains 0 to 7 each run through one partition chain, u_band0's first, and
# then a segment of the top's own clk flops. Chain 8 holds the reg_clk flops.
set scan_plan {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_plan [list in "scan_in\[$chain\]" out "scan_out\[$chain\]" clock clk \
    through [list u_band[expr {$chain / 2}] [expr {$chain % 2}]]]
}
lappend scan_plan {in scan_in[8] out scan_out[8] clock reg_clk}
