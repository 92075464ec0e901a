include = "signoff/cda_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cda_top/1_synth.v"
odb = "build/cda_top/6_final.odb"
gds = "build/cda_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/cda_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cda_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "cda_conditioner"
lef = "build/cda_conditioner/cda_conditioner.lef"
gds = "build/cda_conditioner/6_final.gds"
lib = { slow = "build/cda_conditioner/cda_conditioner_slow.lib", typical = "build/cda_conditioner/cda_conditioner_typical.lib", fast = "build/cda_conditioner/cda_conditioner_fast.lib" }

[[macro]]
name = "cda_lane"
lef = "build/cda_lane/cda_lane.lef"
gds = "build/cda_lane/6_final.gds"
lib = { slow = "build/cda_lane/cda_lane_slow.lib", typical = "build/cda_lane/cda_lane_typical.lib", fast = "build/cda_lane/cda_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each taken by a two-flop synchronizer in its own domain"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"

# Power of the bench's sustained workload over its second field, at the specification's corner
[power]
mode = "func"
corner = "SS"
# Load the tables with reg_clk at the 10 ns that the function mode signs off
workload = "test=workload +load_period_ns=10"
from_ns = "field_start_ns"
to_ns = "field_end_ns"

# Bumps on the M9 straps, one row every 40 um, VDD and VSS alternating along the row. The straps
# stand 20 um apart, so each rail's bumps are 40 um apart both ways.
sources.VDD = [
  ["M9", 30.216, 14.73], ["M9", 70.216, 14.73], ["M9", 110.216, 14.73], ["M9", 150.216, 14.73], ["M9", 190.216, 14.73], ["M9", 230.216, 14.73], ["M9", 270.216, 14.73], ["M9", 310.216, 14.73],
  ["M9", 30.216, 54.73], ["M9", 70.216, 54.73], ["M9", 110.216, 54.73], ["M9", 150.216, 54.73], ["M9", 190.216, 54.73], ["M9", 230.216, 54.73], ["M9", 270.216, 54.73], ["M9", 310.216, 54.73],
  ["M9", 30.216, 94.73], ["M9", 70.216, 94.73], ["M9", 110.216, 94.73], ["M9", 150.216, 94.73], ["M9", 190.216, 94.73], ["M9", 230.216, 94.73], ["M9", 270.216, 94.73], ["M9", 310.216, 94.73],
  ["M9", 30.216, 134.73], ["M9", 70.216, 134.73], ["M9", 110.216, 134.73], ["M9", 150.216, 134.73], ["M9", 190.216, 134.73], ["M9", 230.216, 134.73], ["M9", 270.216, 134.73], ["M9", 310.216, 134.73],
  ["M9", 30.216, 174.73], ["M9", 70.216, 174.73], ["M9", 110.216, 174.73], ["M9", 150.216, 174.73], ["M9", 190.216, 174.73], ["M9", 230.216, 174.73], ["M9", 270.216, 174.73], ["M9", 310.216, 174.73],
  ["M9", 30.216, 214.73], ["M9", 70.216, 214.73], ["M9", 110.216, 214.73], ["M9", 150.216, 214.73], ["M9", 190.216, 214.73], ["M9", 230.216, 214.73], ["M9", 270.216, 214.73], ["M9", 310.216, 214.73],
  ["M9", 30.216, 254.73], ["M9", 70.216, 254.73], ["M9", 110.216, 254.73], ["M9", 150.216, 254.73], ["M9", 190.216, 254.73], ["M9", 230.216, 254.73], ["M9", 270.216, 254.73], ["M9", 310.216, 254.73],
]
sources.VSS = [
  ["M9", 10.216, 14.73], ["M9", 50.216, 14.73], ["M9", 90.216, 14.73], ["M9", 130.216, 14.73], ["M9", 170.216, 14.73], ["M9", 210.216, 14.73], ["M9", 250.216, 14.73], ["M9", 290.216, 14.73], ["M9", 330.216, 14.73],
  ["M9", 10.216, 54.73], ["M9", 50.216, 54.73], ["M9", 90.216, 54.73], ["M9", 130.216, 54.73], ["M9", 170.216, 54.73], ["M9", 210.216, 54.73], ["M9", 250.216, 54.73], ["M9", 290.216, 54.73], ["M9", 330.216, 54.73],
  ["M9", 10.216, 94.73], ["M9", 50.216, 94.73], ["M9", 90.216, 94.73], ["M9", 130.216, 94.73], ["M9", 170.216, 94.73], ["M9", 210.216, 94.73], ["M9", 250.216, 94.73], ["M9", 290.216, 94.73], ["M9", 330.216, 94.73],
  ["M9", 10.216, 134.73], ["M9", 50.216, 134.73], ["M9", 90.216, 134.73], ["M9", 130.216, 134.73], ["M9", 170.216, 134.73], ["M9", 210.216, 134.73], ["M9", 250.216, 134.73], ["M9", 290.216, 134.73], ["M9", 330.216, 134.73],
  ["M9", 10.216, 174.73], ["M9", 50.216, 174.73], ["M9", 90.216, 174.73], ["M9", 130.216, 174.73], ["M9", 170.216, 174.73], ["M9", 210.216, 174.73], ["M9", 250.216, 174.73], ["M9", 290.216, 174.73], ["M9", 330.216, 174.73],
  ["M9", 10.216, 214.73], ["M9", 50.216, 214.73], ["M9", 90.216, 214.73], ["M9", 130.216, 214.73], ["M9", 170.216, 214.73], ["M9", 210.216, 214.73], ["M9", 250.216, 214.73], ["M9", 290.216, 214.73], ["M9", 330.216, 214.73],
  ["M9", 10.216, 254.73], ["M9", 50.216, 254.73], ["M9", 90.216, 254.73], ["M9", 130.216, 254.73], ["M9", 170.216, 254.73], ["M9", 210.216, 254.73], ["M9", 250.216, 254.73], ["M9", 290.216, 254.73], ["M9", 330.216, 254.73],
]

[[coverage.exclude]]
module = "cda_lane_reciprocal"
text = ["if (refined_17[31]) begin"]
reason = "refined_17 never reaches 2^31. The denominator always has bit 15 set, because the variance mantissa keeps its leading one and a nonzero s mantissa is normalized, and over all 32,768 such values the seed and one Newton step give at most 0x7FFF017F."

# Register port handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "request"]
reason = "four-phase request and acknowledge levels, each taken by a two-flop cda_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["read_data", "request_write", "request_wdata", "request_address"]
to = ["reg_rdata", "cfg_write", "cfg_wdata", "cfg_addr"]
reason = "held stable by the handshake while the other domain samples them, on the synchronized request or acknowledge"
