include = "signoff/irc_band.limits.toml"
design = "designs/irc_band.json"

[[mode]]
name = "func"
sdc = ["constraints/irc_band/clocks.sdc", "constraints/irc_band/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_band/clocks.sdc", "constraints/irc_band/ports.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
