# CHAINS
# Both chains hold clk flops, split by location.
set scan_plan {
  {in scan_in[0] out scan_out[0] clock clk}
  {in scan_in[1] out scan_out[1] clock clk}
}
