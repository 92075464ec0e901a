include = "signoff/cda_lane.limits.toml"
design = "designs/cda_lane.json"

[files]
synth = "build/cda_lane/1_synth.v"
odb = "build/cda_lane/6_final.odb"
gds = "build/cda_lane/6_final.gds"

# Port budgets: the share of the period spent outside the partition
[[timing.port]]
name = ["slot_*"]
modes = ["func"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]

[[timing.port]]
name = ["fit_*", "cfg_*", "rst_n"]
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
sdc = ["flow/sdc/cda_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cda_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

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

# The bench runs the whole top, so the conditioner's tables need their model here too
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Ports that the lane leaves unread or constant at 512 contacts a lane
[[allow]]
what = "unread_input"
names = ["cfg_addr[8]", "cfg_addr[9]", "cfg_addr[10]", "cfg_addr[11]", "cfg_addr[12]", "cfg_addr[13]", "cfg_addr[14]", "cfg_addr[15]"]
reason = "the lane decodes only the low byte of the configuration address"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "CONTROL is the lane's only writable register and takes bit 0 of the write data"

[[allow]]
what = "unread_input"
names = ["slot_contact[9]"]
reason = "a lane of 512 contacts numbers them with 9 bits, so bit 9 is read only at 1,024"

[[allow]]
what = "constant_output"
names = ["fit_data[9]"]
reason = "the record's contact field is 10 bits wide and its bit 9 is 0 at 512 contacts a lane"
