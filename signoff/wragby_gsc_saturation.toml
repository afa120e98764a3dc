# Release 3.3: the 3.2 top with the lanes of the saturation flag ECO (plan,
# Saturation flag ECO (release 3.3)). Its own layout is that of 3.2, and only
# its GDS is streamed again around the changed lane.
include = "signoff/wragby_gsc.limits.toml"
design = "designs/wragby_gsc_saturation.json"

[vars]
lane_views = "build/eco/saturation/gsc_lane/views"

[files]
synth = "build/wragby_gsc/synth/wragby_gsc.v"
def = "build/wragby_gsc/pnr/final.def"
gds = "build/eco/saturation/wragby_gsc/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wragby_gsc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wragby_gsc_shift.sdc"]

# Lanes and their memories
[[macro]]
name = "gsc_lane"
lef = "$lane_views/gsc_lane.lef"
gds = "build/eco/saturation/gsc_lane/pnr/final.gds"
report = "build/signoff/gsc_lane_saturation/report.json"
lib = { slow = "$lane_views/gsc_lane_slow.lib", typical = "$lane_views/gsc_lane_typ.lib", fast = "$lane_views/gsc_lane_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan ports in functional mode, half a cycle each way like the shift budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a two-flop synchronizer on their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode routes the reset pins past their synchronizers, and the tester holds them inactive through the shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "register request level from reg_clk into clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_we", "u_reg_port.access_index", "u_reg_port.access_wdata"]
reason = "request fields, held on reg_clk while the request level is high and read in clk only once the synchronized request has risen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.done"]
reason = "register done level from clk into reg_clk, which raises reg_ack"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
reason = "read data, written in clk in the service cycle and loaded on reg_clk only once the synchronized done has risen"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by placement; the RTL ties the top's own scan_out bits low"

# Structure
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers sit at word-aligned byte addresses and the interface ignores address bits 1 and 0"

# Decks
# The kit's density rules run on the whole die. The lanes fill their own
# Metal1 to Metal5, and the top fills the rest, both top metals included.
[decks]
density = true

# The top's own layout is the 3.2 one. Its DEF is that file byte for byte,
# which the check does not compare with itself, so the 3.2 netlist is the
# start, and its ports, cells, connections and clock tree must be unchanged.
[frozen]
start = "build/wragby_gsc/pnr/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the ECO changes the lanes only, and the top keeps its 3.2 database"

# The ECO keeps the release 3.2 goals (plan, Spare cells and metal-only ECOs (release 3.2),
# Goals): the 3.1 top's standard-cell area after layout, 449,135 um2, and
# the spares' estimate, 12,264 um2, and the block's workload power at the
# typical corner, 3.1's 72.98 mW and 1 mW, the lanes included.
[[goal]]
figure = "cell_area_um2"
max = 461399

[[goal]]
figure = "power_mw"
max = 73.98

# The 3.0 outline (plan, Speed grade 3.0, Outline): 3,501.12 x 1,750.14 um,
# two 3.0 lanes and the 24 um channel wide, half as high
[[goal]]
figure = "die_area_um2"
max = 6127460
