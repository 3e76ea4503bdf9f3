include = "signoff/irc_top.limits.toml"
design = "design.json"
patience = 4

# DRC WITH THE KIT'S EXTRA RULES
# Run with --only drc and a folder of its own. The top's own configuration
# leaves the extra rules out, since they take about 90 minutes on the top
# at four threads.
[vars]
top = "build/irc_top"
band = "build/irc_band"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "irc_band"
lef = "$band/abstract/irc_band.lef"
gds = "$band/6_final.gds"
lib = { slow = "$band/abstract/irc_band_slow.lib", fast = "$band/abstract/irc_band_fast.lib", typical = "$band/abstract/irc_band_typ.lib" }
