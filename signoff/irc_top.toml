include = "signoff/irc_top.limits.toml"
design = "design.json"
# The top holds four partitions and two memories on about 8 mm2: every
# tool gets four times its usual time-out.
patience = 4

# The build folders of the top's flow and of the partition whose views
# and layout it was built with; others may be named with -D top=build/FOLDER
# and -D band=build/FOLDER.
[vars]
top = "build/irc_top"
band = "build/irc_band"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# DRC
# The main rules only, as sign-off's release bars take them for a design of
# over 10,000 cells. The kit's extra rules (latch-up, wells and the rest)
# take about 90 minutes on the top, so they run beside this configuration
# from signoff/irc_top_drc.toml (make drc-extra-top).
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/irc_top/clocks.sdc", "constraints/irc_top/ports.sdc", "constraints/irc_top/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_top/clocks.sdc", "constraints/irc_top/ports.sdc", "constraints/irc_top/crossings.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "irc_band"
lef = "$band/abstract/irc_band.lef"
gds = "$band/6_final.gds"
lib = { slow = "$band/abstract/irc_band_slow.lib", fast = "$band/abstract/irc_band_fast.lib", typical = "$band/abstract/irc_band_typ.lib" }

# CROSSINGS
# The register port crosses between reg_clk and clk by a four-phase level
# handshake (Interface, Register port and Reset rules).
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_bridge.acknowledge"]
modes = ["func"]
reason = "request and acknowledge levels of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_we", "u_reg_port.hold_wdata"]
to = ["u_reg_bridge.capture_addr", "u_reg_bridge.capture_we", "u_reg_bridge.capture_wdata"]
modes = ["func"]
reason = "address and write data held in registers without reset while the request level crosses; captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data"]
to = ["u_reg_port.reg_rdata"]
modes = ["func"]
reason = "read data held while the acknowledge level crosses; taken on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.u_sync.stage1", "u_clk_reset.u_sync.stage2"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the clk domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.u_sync.stage1", "u_reg_reset.u_sync.stage2"]
modes = ["func"]
reason = "reg_rst_n asserts asynchronously and is released through the reg_clk domain's two-flop reset synchronizer"

# EXTRA RUNS
# The design file already lists the twelve bench runs that sign-off allows,
# so later cases run here. Sign-off takes them into coverage and mutants
# only, and leaves them out with the release bars.
[[extra_bench]]
top = "irc_tb"
files = ["tb/irc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream +case=mu_bound"]
