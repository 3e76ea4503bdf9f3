include = "signoff/irc_top.limits.toml"
# Release 1.2: the patched RTL and bench, applied to a copy (make eco-source)
design = "eco/design.json"
# Release 1.2: release 1.1's routed top with the STATUS change copied in
# (make eco-top). The partition is release 1.1's.
# The top holds four partitions and two memories on about 8 mm2: every
# tool gets four times its usual time-out.
patience = 4

# The build folders of the top's flow and of the partition whose views
# and layout it was built with; others may be named with -D top=build/FOLDER
# and -D band=build/FOLDER.
[vars]
top = "build/irc_top_eco"
band = "build/irc_band"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# DRC
# The kit's extra rules take about 90 minutes on the top at four threads,
# so they run from signoff/irc_top_eco_drc.toml on their own (run
# eco-12-drc passed them), and this configuration runs the main rules, as
# sign-off's release bars do for a design of over 10,000 cells.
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

# The partition's abstract with its pins' antenna values (make
# partition-antenna-abstract), so that the antenna check sees the
# partitions' input gates.
[[macro]]
name = "irc_band"
lef = "build/eco/antenna-abstract/irc_band.lef"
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

[[crossing]]
scheme = "reset"
from = ["u_clk_reset.u_sync.stage2"]
modes = ["func"]
reason = "the clk domain's reset also clears the handshake state at the reg_clk end, the acknowledge synchronizer included (Interface, Reset rules: both ends' clk-side handshake state)"

# FROZEN
# Release 1.1's routed top is the start. Ports, pins and their order, the
# outline, every unchanged cell's place and the clock tree stay, and so do
# the wires on TopMetal1 and TopMetal2: the ECO's routes stay on Metal2 to
# Metal5.
[frozen]
start = "build/irc_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = [
  "_1521_", "_1523_", "_1524_", "_1525_", "_1526_", "_1527_", "_1528_", "_1529_",
  "_1530_", "_1531_", "_1532_", "_1533_", "_1535_", "_1536_", "place4418", "place4419",
  "u_reg_bridge.sweep_done$_DFFE_PN0P_", "u_sequencer.last_update$_DFFE_PN0P_",
]
reason = "The 16 cells removed are the old read logic of STATUS bits 5 and 6 (14 gates and 2 repair buffers), which only the patched answer_value registers read; eco/patch.tcl removes them once nothing reads them (its report eco_removed.txt). The two flip-flops are the patch's new registers, SWEEP_DONE and the sequencer's last-update flag, which are new sinks on existing clock leaves."

# GOALS OF THE TWO STEPS
# Bounds written by eco/goals.py from the synthesized patch's plan and the
# list of top nets that reach partition inputs, before the ECO run (see the
# ECO's run record for the derivation).
# Functional patch: 45 new cells (43 gates, 2 flip-flops), at most 58
# buffers (one for each routed net that they read), at most 32 cells
# removed (16 gates that only the changed inputs read and a repair buffer
# on each of their nets), at most 263 nets routed again.
# Antenna step: at most 413 diodes (one for each of the 150 partition input
# pins on the 52 top nets that feed several partitions, and one for each of
# the patch's nets), at most 315 nets routed again.
# Fill: a new cell of w sites covers at most w + 1 fill cells, and the gaps
# get at most one fill cell a site of removed cells and two beside each new
# cell.
[[goal]]
figure = "cells_added"
max = 1716

[[goal]]
figure = "cells_removed"
max = 2390

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 578
