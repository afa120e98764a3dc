# Wragby-GSC lane partition
include = "signoff/gsc_lane.limits.toml"
design = "designs/gsc_lane.json"

[files]
synth = "build/gsc_lane/synth/gsc_lane.v"
def = "build/gsc_lane/pnr/final.def"
gds = "build/gsc_lane/pnr/final.gds"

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

# Release 3.2 goals (plan, Spare cells and metal-only ECOs (release 3.2),
# Goals): the 3.1 lane's standard-cell area after layout, 500,832 um2, and
# the spares' estimate, 11,651 um2.
[[goal]]
figure = "cell_area_um2"
max = 512483

# The 3.0 outline (plan, Speed grade 3.0, Outline): 1,733.76 x 710.64 um,
# derived from the 3.0 netlist at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1232080
