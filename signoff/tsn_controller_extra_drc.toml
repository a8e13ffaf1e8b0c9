# The kit's extra DRC rules on the hand-off layout. The main configuration leaves them out, as a release of over
# 10,000 cells does, so they run here once per release, as make signoff-extra-drc, with --only drc.
include = ["signoff/tsn_controller.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
related_clocks = [["clk_bus", "clk_core"]]

[vars]
layout = "build/pnr"
stage = "6_eco"
synthesis = "build/synth"

[files]
synth = "$synthesis/tsn_controller.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, so the RTL ties scan_out low"
