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
# The exceptions are the cells that the netlist change removed, as its
# report lists them: the registers and logic of the old clear and pulse
# count, their hold and repair buffers, two clock leaves left without
# sinks, the input buffers of the pulse-end pins, and three MAC operand
# bits that synthesis now shares.
[frozen]
start = "build/gsc_lane/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO of release 1.1 (plan, Deterministic warm starts): the cells listed are those the change removed"
except = [
  "_25682_",
  "_38226_",
  "_38227_",
  "_38228_",
  "_45042_",
  "_45043_",
  "_45044_",
  "_45045_",
  "_45046_",
  "_45047_",
  "_45048_",
  "_45049_",
  "_45050_",
  "_45051_",
  "_45052_",
  "_45053_",
  "_45054_",
  "_45055_",
  "_45056_",
  "_45057_",
  "_45058_",
  "_45059_",
  "_45060_",
  "_45061_",
  "_45062_",
  "_45063_",
  "_45064_",
  "_45065_",
  "_45066_",
  "_45068_",
  "_45069_",
  "_45070_",
  "_45071_",
  "_45072_",
  "_45073_",
  "_45074_",
  "_45075_",
  "_45076_",
  "_45077_",
  "_45078_",
  "_45096_",
  "_45097_",
  "_45098_",
  "_45099_",
  "_45100_",
  "_46902_",
  "_46925_",
  "_46927_",
  "_46928_",
  "_46932_",
  "_46933_",
  "_46934_",
  "_46935_",
  "_46936_",
  "_46937_",
  "_46938_",
  "_46939_",
  "_46940_",
  "_46941_",
  "_46942_",
  "_46943_",
  "_46948_",
  "_46949_",
  "_46950_",
  "_46951_",
  "_46952_",
  "_46953_",
  "_46954_",
  "_46955_",
  "_46956_",
  "_46975_",
  "serial_macs.u_mac_array.operand_bank[0].u_word.value[32]$_DFF_P_",
  "serial_macs.u_mac_array.operand_bank[2].u_word.value[32]$_DFF_P_",
  "serial_macs.u_mac_array.operand_bank[3].u_word.value[32]$_DFF_P_",
  "snap_end_q$_DFF_PN0_",
  "snap_last_q[0]$_DFF_PN0_",
  "snap_last_q[1]$_DFF_PN0_",
  "snap_last_q[2]$_DFF_PN0_",
  "snap_last_q[3]$_DFF_PN0_",
  "snap_last_q[4]$_DFF_PN0_",
  "snap_last_q[5]$_DFF_PN0_",
  "snap_last_q[6]$_DFF_PN0_",
  "snap_last_q[7]$_DFF_PN0_",
  "snap_last_q[8]$_DFF_PN0_",
  "u_lane_sequencer.arrival_pulse[0]$_DFFE_PN0P_",
  "u_lane_sequencer.arrival_pulse[1]$_DFFE_PN0P_",
  "u_lane_sequencer.arrival_pulse[2]$_DFFE_PN0P_",
  "u_lane_sequencer.arrival_pulse[3]$_DFFE_PN0P_",
  "u_lane_sequencer.arrival_pulse[4]$_DFFE_PN0P_",
  "u_lane_sequencer.arrival_pulse[5]$_DFFE_PN0P_",
  "u_lane_sequencer.keep_at_limit$_DFF_PN0_",
  "u_lane_sequencer.pulse[0][0]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[0][1]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[0][2]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[0][3]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[0][4]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[0][5]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[1][0]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[1][1]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[1][2]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[1][3]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[1][4]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[1][5]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[2][0]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[2][1]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[2][2]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[2][3]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[2][4]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[2][5]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[3][0]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[3][1]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[3][2]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[3][3]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[3][4]$_DFFE_PN0P_",
  "u_lane_sequencer.pulse[3][5]$_DFFE_PN0P_",
  "u_lane_sequencer.walk_pulse[0]$_DFFE_PN1P_",
  "u_lane_sequencer.walk_pulse[1]$_DFFE_PN0P_",
  "u_lane_sequencer.walk_pulse[2]$_DFFE_PN0P_",
  "u_lane_sequencer.walk_pulse[3]$_DFFE_PN0P_",
  "u_lane_sequencer.walk_pulse[4]$_DFFE_PN0P_",
  "u_lane_sequencer.walk_pulse[5]$_DFFE_PN0P_",
  "rebuffer2216",
  "rebuffer2455",
  "rebuffer2517",
  "rebuffer2794",
  "fanout5939",
  "fanout5940",
  "clkbuf_leaf_115_clk",
  "clkbuf_leaf_116_clk",
  "input6928",
  "input6929",
  "input6930",
  "input6931",
  "input6932",
  "input6933",
  "input6934",
  "input6935",
  "input6936",
  "input6937",
  "hold8540",
  "hold8541",
  "hold8622",
  "hold8623",
  "hold8626",
  "hold8627",
  "hold8646",
  "hold8647",
  "hold8649",
  "hold8650",
  "hold8670",
  "hold8696",
  "hold8698",
  "hold8709",
  "hold8715",
  "fanout8846",
]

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
