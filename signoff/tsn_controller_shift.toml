# Power and static IR drop in scan shift. The main configuration judges them on the functional workload; this one
# takes the same layout, limits and supplies with the shift constraints and a workload that shifts random data
# through every chain. Run as make signoff-shift-power, with --only power,ir.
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
extra_rules = false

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

[power]
mode = "shift"
workload = "+test=shift_power"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
