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
