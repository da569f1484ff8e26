# Jalandhar-XPIC release 5.0 DRC with the kit's extra rules

# The release sign-off leaves the kit's extra rules out of a block of over 10,000 cells. This
# configuration runs the DRC deck on the release 5.0 GDS with them, once, with --only drc.
include = "signoff/xpic_4_0.limits.toml"
design = "build/v5_0/design.json"
patience = 6

[files]
synth = "build/v5_0/synth/xpic.v"
def = "build/v5_0/final/xpic.def"
gds = "build/v5_0/gds/xpic.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]
