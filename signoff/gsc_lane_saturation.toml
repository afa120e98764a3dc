# Release 3.3: the saturation flag ECO on the 3.2 lane (plan, Saturation
# flag ECO (release 3.3)), put onto spare cells by the metal-only ECO stage
include = "signoff/gsc_lane.limits.toml"
design = "designs/gsc_lane_saturation.json"

[files]
synth = "build/eco/saturation/gsc_lane/synth/gsc_lane.v"
def = "build/eco/saturation/gsc_lane/pnr/final.def"
gds = "build/eco/saturation/gsc_lane/pnr/final.gds"

# The lane fills only Metal1 to Metal5, because the top routes TopMetal1 over
# the lanes and owns TopMetal2. The kit's density rules therefore run on the
# top's GDS, where every layer is filled.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gsc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsc_lane_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets
# Every lane port meets a register at each end, with only wire and buffers between. The top's side
# takes 60% of the period each way and the lane keeps 40%, as the lane constraints derive.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Crossings
[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "the top ties each lane's number to a constant"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by placement; the RTL ties scan_out low"

# Metal and vias only: the same cells in the same places as the 3.2 lane
[frozen]
start = "build/gsc_lane/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "metal-only ECO onto spare cells: no instance is added, removed, moved, flipped or resized"

# The ECO keeps the 3.2 goals: its cells and outline are those of 3.2.
[[goal]]
figure = "cell_area_um2"
max = 512483

[[goal]]
figure = "die_area_um2"
max = 1232080
