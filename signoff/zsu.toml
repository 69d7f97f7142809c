include = "signoff/zsu.limits.toml"
design = "design.json"
# The decks and the equivalence proof on a 2.4 by 1.6 mm die run past the stock time-outs
patience = 3

[files]
synth = "build/zsu/synth.v"
odb = "build/zsu/final.odb"
gds = "build/zsu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zsu.sdc"]
vars = { ZSU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zsu.sdc"]
vars = { ZSU_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"
