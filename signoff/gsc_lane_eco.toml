# Wragby-GSC lane partition, release 1.1: the warm-start change as an ECO on
# the 1.0 layout
include = "signoff/gsc_lane.limits.toml"
design = "designs/gsc_lane_eco.json"

[files]
synth = "build/eco/gsc_lane/synth/gsc_lane.v"
def = "build/eco/gsc_lane/pnr/final.def"
gds = "build/eco/gsc_lane/pnr/final.gds"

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

# Structure
[[allow]]
what = "unread_input"
names = ["snap_end", "snap_last"]
reason = "release 1.1 takes each pulse's end from the lane's own walk of the ring; the pins stay so that the lane's outline, pins and the top are unchanged"

# ECO
# The change starts from the released routed layout. Pins, their order, the
# outline and the place of every start cell are kept. Cells that the change
# removed and the fill that made room for new cells are the exceptions.
[frozen]
start = "build/gsc_lane/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "functional ECO of release 1.1 (plan, Deterministic warm starts): fill gives way to new cells"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
