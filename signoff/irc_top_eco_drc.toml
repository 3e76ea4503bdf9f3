include = "signoff/irc_top.limits.toml"
design = "eco/design.json"
patience = 4

# DRC WITH THE KIT'S EXTRA RULES
# The ECO top's layout against the kit's main and extra rules, run on its
# own (signoff run signoff/irc_top_eco_drc.toml --only drc), since the top's
# own configuration leaves the extra rules out for their run time.
[vars]
top = "build/irc_top_eco"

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
lef = "build/irc_band/abstract/irc_band.lef"
gds = "build/irc_band/6_final.gds"
lib = { slow = "build/irc_band/abstract/irc_band_slow.lib", fast = "build/irc_band/abstract/irc_band_fast.lib", typical = "build/irc_band/abstract/irc_band_typ.lib" }
