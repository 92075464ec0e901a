include = "signoff/cda_conditioner.limits.toml"
design = "designs/cda_conditioner.json"

[files]
synth = "build/cda_conditioner/1_synth.v"
odb = "build/cda_conditioner/6_final.odb"
gds = "build/cda_conditioner/6_final.gds"

# Port budgets: the share of the period spent outside the partition
[[timing.port]]
name = ["slot0_*", "slot1_*", "slot2_*", "slot3_*"]
modes = ["func"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]

[[timing.port]]
name = ["sample_*", "cfg_*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["flow/sdc/cda_conditioner.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cda_conditioner.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"

# Power of the bench's sustained workload over its second field, at the specification's corner
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
from_ns = "field_start_ns"
to_ns = "field_end_ns"

# The bench runs the whole top, so the lanes' register files need their model here too
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
