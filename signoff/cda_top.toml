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

# The top's scan inputs feed the partitions' chains straight from the pins, each to the first
# scan flop of a chain. Function mode holds scan_enable at 0 by case analysis, so those flops take
# their functional D and no scan_in value reaches a flop there; shift mode times the paths.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_conditioner.scan_in", "u_lane*.scan_in"]
modes = ["func"]
reason = "scan_enable is held at 0 in function mode, so the partitions' first scan flops ignore scan_in; shift mode times these paths"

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

# Bumps in rows 40 um apart, VSS and VDD alternating 20 um apart along a row (VSS at x = 10.216 + 40k,
# VDD at x = 30.216 + 40k, rows from y = 14.73 um). Each bump lands on a 12 um square pad, which
# covers one or two of its rail's 2 um M9 straps, so every pad feeds those straps at points 1.6 um
# apart over its height. The lists below are written by flow/scripts/bump_sources.tcl from the top's
# 3_pdn.odb.
sources.VDD = [
  ["M9", 31.216, 9.930], ["M9", 31.216, 11.530], ["M9", 31.216, 13.130], ["M9", 31.216, 14.730], ["M9", 31.216, 16.330], ["M9", 31.216, 17.930], ["M9", 31.216, 19.530], ["M9", 25.216, 9.930],
  ["M9", 25.216, 11.530], ["M9", 25.216, 13.130], ["M9", 25.216, 14.730], ["M9", 25.216, 16.330], ["M9", 25.216, 17.930], ["M9", 25.216, 19.530], ["M9", 73.216, 9.930], ["M9", 73.216, 11.530],
  ["M9", 73.216, 13.130], ["M9", 73.216, 14.730], ["M9", 73.216, 16.330], ["M9", 73.216, 17.930], ["M9", 73.216, 19.530], ["M9", 67.216, 9.930], ["M9", 67.216, 11.530], ["M9", 67.216, 13.130],
  ["M9", 67.216, 14.730], ["M9", 67.216, 16.330], ["M9", 67.216, 17.930], ["M9", 67.216, 19.530], ["M9", 115.216, 9.930], ["M9", 115.216, 11.530], ["M9", 115.216, 13.130], ["M9", 115.216, 14.730],
  ["M9", 115.216, 16.330], ["M9", 115.216, 17.930], ["M9", 115.216, 19.530], ["M9", 109.216, 9.930], ["M9", 109.216, 11.530], ["M9", 109.216, 13.130], ["M9", 109.216, 14.730], ["M9", 109.216, 16.330],
  ["M9", 109.216, 17.930], ["M9", 109.216, 19.530], ["M9", 151.216, 9.930], ["M9", 151.216, 11.530], ["M9", 151.216, 13.130], ["M9", 151.216, 14.730], ["M9", 151.216, 16.330], ["M9", 151.216, 17.930],
  ["M9", 151.216, 19.530], ["M9", 145.216, 9.930], ["M9", 145.216, 11.530], ["M9", 145.216, 13.130], ["M9", 145.216, 14.730], ["M9", 145.216, 16.330], ["M9", 145.216, 17.930], ["M9", 145.216, 19.530],
  ["M9", 193.216, 9.930], ["M9", 193.216, 11.530], ["M9", 193.216, 13.130], ["M9", 193.216, 14.730], ["M9", 193.216, 16.330], ["M9", 193.216, 17.930], ["M9", 193.216, 19.530], ["M9", 187.216, 9.930],
  ["M9", 187.216, 11.530], ["M9", 187.216, 13.130], ["M9", 187.216, 14.730], ["M9", 187.216, 16.330], ["M9", 187.216, 17.930], ["M9", 187.216, 19.530], ["M9", 235.216, 9.930], ["M9", 235.216, 11.530],
  ["M9", 235.216, 13.130], ["M9", 235.216, 14.730], ["M9", 235.216, 16.330], ["M9", 235.216, 17.930], ["M9", 235.216, 19.530], ["M9", 229.216, 9.930], ["M9", 229.216, 11.530], ["M9", 229.216, 13.130],
  ["M9", 229.216, 14.730], ["M9", 229.216, 16.330], ["M9", 229.216, 17.930], ["M9", 229.216, 19.530], ["M9", 271.216, 9.930], ["M9", 271.216, 11.530], ["M9", 271.216, 13.130], ["M9", 271.216, 14.730],
  ["M9", 271.216, 16.330], ["M9", 271.216, 17.930], ["M9", 271.216, 19.530], ["M9", 265.216, 9.930], ["M9", 265.216, 11.530], ["M9", 265.216, 13.130], ["M9", 265.216, 14.730], ["M9", 265.216, 16.330],
  ["M9", 265.216, 17.930], ["M9", 265.216, 19.530], ["M9", 313.216, 9.930], ["M9", 313.216, 11.530], ["M9", 313.216, 13.130], ["M9", 313.216, 14.730], ["M9", 313.216, 16.330], ["M9", 313.216, 17.930],
  ["M9", 313.216, 19.530], ["M9", 307.216, 9.930], ["M9", 307.216, 11.530], ["M9", 307.216, 13.130], ["M9", 307.216, 14.730], ["M9", 307.216, 16.330], ["M9", 307.216, 17.930], ["M9", 307.216, 19.530],
  ["M9", 31.216, 49.930], ["M9", 31.216, 51.530], ["M9", 31.216, 53.130], ["M9", 31.216, 54.730], ["M9", 31.216, 56.330], ["M9", 31.216, 57.930], ["M9", 31.216, 59.530], ["M9", 25.216, 49.930],
  ["M9", 25.216, 51.530], ["M9", 25.216, 53.130], ["M9", 25.216, 54.730], ["M9", 25.216, 56.330], ["M9", 25.216, 57.930], ["M9", 25.216, 59.530], ["M9", 73.216, 49.930], ["M9", 73.216, 51.530],
  ["M9", 73.216, 53.130], ["M9", 73.216, 54.730], ["M9", 73.216, 56.330], ["M9", 73.216, 57.930], ["M9", 73.216, 59.530], ["M9", 67.216, 49.930], ["M9", 67.216, 51.530], ["M9", 67.216, 53.130],
  ["M9", 67.216, 54.730], ["M9", 67.216, 56.330], ["M9", 67.216, 57.930], ["M9", 67.216, 59.530], ["M9", 115.216, 49.930], ["M9", 115.216, 51.530], ["M9", 115.216, 53.130], ["M9", 115.216, 54.730],
  ["M9", 115.216, 56.330], ["M9", 115.216, 57.930], ["M9", 115.216, 59.530], ["M9", 109.216, 49.930], ["M9", 109.216, 51.530], ["M9", 109.216, 53.130], ["M9", 109.216, 54.730], ["M9", 109.216, 56.330],
  ["M9", 109.216, 57.930], ["M9", 109.216, 59.530], ["M9", 151.216, 49.930], ["M9", 151.216, 51.530], ["M9", 151.216, 53.130], ["M9", 151.216, 54.730], ["M9", 151.216, 56.330], ["M9", 151.216, 57.930],
  ["M9", 151.216, 59.530], ["M9", 145.216, 49.930], ["M9", 145.216, 51.530], ["M9", 145.216, 53.130], ["M9", 145.216, 54.730], ["M9", 145.216, 56.330], ["M9", 145.216, 57.930], ["M9", 145.216, 59.530],
  ["M9", 193.216, 49.930], ["M9", 193.216, 51.530], ["M9", 193.216, 53.130], ["M9", 193.216, 54.730], ["M9", 193.216, 56.330], ["M9", 193.216, 57.930], ["M9", 193.216, 59.530], ["M9", 187.216, 49.930],
  ["M9", 187.216, 51.530], ["M9", 187.216, 53.130], ["M9", 187.216, 54.730], ["M9", 187.216, 56.330], ["M9", 187.216, 57.930], ["M9", 187.216, 59.530], ["M9", 235.216, 49.930], ["M9", 235.216, 51.530],
  ["M9", 235.216, 53.130], ["M9", 235.216, 54.730], ["M9", 235.216, 56.330], ["M9", 235.216, 57.930], ["M9", 235.216, 59.530], ["M9", 229.216, 49.930], ["M9", 229.216, 51.530], ["M9", 229.216, 53.130],
  ["M9", 229.216, 54.730], ["M9", 229.216, 56.330], ["M9", 229.216, 57.930], ["M9", 229.216, 59.530], ["M9", 271.216, 49.930], ["M9", 271.216, 51.530], ["M9", 271.216, 53.130], ["M9", 271.216, 54.730],
  ["M9", 271.216, 56.330], ["M9", 271.216, 57.930], ["M9", 271.216, 59.530], ["M9", 265.216, 49.930], ["M9", 265.216, 51.530], ["M9", 265.216, 53.130], ["M9", 265.216, 54.730], ["M9", 265.216, 56.330],
  ["M9", 265.216, 57.930], ["M9", 265.216, 59.530], ["M9", 313.216, 49.930], ["M9", 313.216, 51.530], ["M9", 313.216, 53.130], ["M9", 313.216, 54.730], ["M9", 313.216, 56.330], ["M9", 313.216, 57.930],
  ["M9", 313.216, 59.530], ["M9", 307.216, 49.930], ["M9", 307.216, 51.530], ["M9", 307.216, 53.130], ["M9", 307.216, 54.730], ["M9", 307.216, 56.330], ["M9", 307.216, 57.930], ["M9", 307.216, 59.530],
  ["M9", 31.216, 89.930], ["M9", 31.216, 91.530], ["M9", 31.216, 93.130], ["M9", 31.216, 94.730], ["M9", 31.216, 96.330], ["M9", 31.216, 97.930], ["M9", 31.216, 99.530], ["M9", 25.216, 89.930],
  ["M9", 25.216, 91.530], ["M9", 25.216, 93.130], ["M9", 25.216, 94.730], ["M9", 25.216, 96.330], ["M9", 25.216, 97.930], ["M9", 25.216, 99.530], ["M9", 73.216, 89.930], ["M9", 73.216, 91.530],
  ["M9", 73.216, 93.130], ["M9", 73.216, 94.730], ["M9", 73.216, 96.330], ["M9", 73.216, 97.930], ["M9", 73.216, 99.530], ["M9", 67.216, 89.930], ["M9", 67.216, 91.530], ["M9", 67.216, 93.130],
  ["M9", 67.216, 94.730], ["M9", 67.216, 96.330], ["M9", 67.216, 97.930], ["M9", 67.216, 99.530], ["M9", 115.216, 89.930], ["M9", 115.216, 91.530], ["M9", 115.216, 93.130], ["M9", 115.216, 94.730],
  ["M9", 115.216, 96.330], ["M9", 115.216, 97.930], ["M9", 115.216, 99.530], ["M9", 109.216, 89.930], ["M9", 109.216, 91.530], ["M9", 109.216, 93.130], ["M9", 109.216, 94.730], ["M9", 109.216, 96.330],
  ["M9", 109.216, 97.930], ["M9", 109.216, 99.530], ["M9", 151.216, 89.930], ["M9", 151.216, 91.530], ["M9", 151.216, 93.130], ["M9", 151.216, 94.730], ["M9", 151.216, 96.330], ["M9", 151.216, 97.930],
  ["M9", 151.216, 99.530], ["M9", 145.216, 89.930], ["M9", 145.216, 91.530], ["M9", 145.216, 93.130], ["M9", 145.216, 94.730], ["M9", 145.216, 96.330], ["M9", 145.216, 97.930], ["M9", 145.216, 99.530],
  ["M9", 193.216, 89.930], ["M9", 193.216, 91.530], ["M9", 193.216, 93.130], ["M9", 193.216, 94.730], ["M9", 193.216, 96.330], ["M9", 193.216, 97.930], ["M9", 193.216, 99.530], ["M9", 187.216, 89.930],
  ["M9", 187.216, 91.530], ["M9", 187.216, 93.130], ["M9", 187.216, 94.730], ["M9", 187.216, 96.330], ["M9", 187.216, 97.930], ["M9", 187.216, 99.530], ["M9", 235.216, 89.930], ["M9", 235.216, 91.530],
  ["M9", 235.216, 93.130], ["M9", 235.216, 94.730], ["M9", 235.216, 96.330], ["M9", 235.216, 97.930], ["M9", 235.216, 99.530], ["M9", 229.216, 89.930], ["M9", 229.216, 91.530], ["M9", 229.216, 93.130],
  ["M9", 229.216, 94.730], ["M9", 229.216, 96.330], ["M9", 229.216, 97.930], ["M9", 229.216, 99.530], ["M9", 271.216, 89.930], ["M9", 271.216, 91.530], ["M9", 271.216, 93.130], ["M9", 271.216, 94.730],
  ["M9", 271.216, 96.330], ["M9", 271.216, 97.930], ["M9", 271.216, 99.530], ["M9", 265.216, 89.930], ["M9", 265.216, 91.530], ["M9", 265.216, 93.130], ["M9", 265.216, 94.730], ["M9", 265.216, 96.330],
  ["M9", 265.216, 97.930], ["M9", 265.216, 99.530], ["M9", 313.216, 89.930], ["M9", 313.216, 91.530], ["M9", 313.216, 93.130], ["M9", 313.216, 94.730], ["M9", 313.216, 96.330], ["M9", 313.216, 97.930],
  ["M9", 313.216, 99.530], ["M9", 307.216, 89.930], ["M9", 307.216, 91.530], ["M9", 307.216, 93.130], ["M9", 307.216, 94.730], ["M9", 307.216, 96.330], ["M9", 307.216, 97.930], ["M9", 307.216, 99.530],
  ["M9", 31.216, 129.930], ["M9", 31.216, 131.530], ["M9", 31.216, 133.130], ["M9", 31.216, 134.730], ["M9", 31.216, 136.330], ["M9", 31.216, 137.930], ["M9", 31.216, 139.530], ["M9", 25.216, 129.930],
  ["M9", 25.216, 131.530], ["M9", 25.216, 133.130], ["M9", 25.216, 134.730], ["M9", 25.216, 136.330], ["M9", 25.216, 137.930], ["M9", 25.216, 139.530], ["M9", 73.216, 129.930], ["M9", 73.216, 131.530],
  ["M9", 73.216, 133.130], ["M9", 73.216, 134.730], ["M9", 73.216, 136.330], ["M9", 73.216, 137.930], ["M9", 73.216, 139.530], ["M9", 67.216, 129.930], ["M9", 67.216, 131.530], ["M9", 67.216, 133.130],
  ["M9", 67.216, 134.730], ["M9", 67.216, 136.330], ["M9", 67.216, 137.930], ["M9", 67.216, 139.530], ["M9", 115.216, 129.930], ["M9", 115.216, 131.530], ["M9", 115.216, 133.130], ["M9", 115.216, 134.730],
  ["M9", 115.216, 136.330], ["M9", 115.216, 137.930], ["M9", 115.216, 139.530], ["M9", 109.216, 129.930], ["M9", 109.216, 131.530], ["M9", 109.216, 133.130], ["M9", 109.216, 134.730], ["M9", 109.216, 136.330],
  ["M9", 109.216, 137.930], ["M9", 109.216, 139.530], ["M9", 151.216, 129.930], ["M9", 151.216, 131.530], ["M9", 151.216, 133.130], ["M9", 151.216, 134.730], ["M9", 151.216, 136.330], ["M9", 151.216, 137.930],
  ["M9", 151.216, 139.530], ["M9", 145.216, 129.930], ["M9", 145.216, 131.530], ["M9", 145.216, 133.130], ["M9", 145.216, 134.730], ["M9", 145.216, 136.330], ["M9", 145.216, 137.930], ["M9", 145.216, 139.530],
  ["M9", 193.216, 129.930], ["M9", 193.216, 131.530], ["M9", 193.216, 133.130], ["M9", 193.216, 134.730], ["M9", 193.216, 136.330], ["M9", 193.216, 137.930], ["M9", 193.216, 139.530], ["M9", 187.216, 129.930],
  ["M9", 187.216, 131.530], ["M9", 187.216, 133.130], ["M9", 187.216, 134.730], ["M9", 187.216, 136.330], ["M9", 187.216, 137.930], ["M9", 187.216, 139.530], ["M9", 235.216, 129.930], ["M9", 235.216, 131.530],
  ["M9", 235.216, 133.130], ["M9", 235.216, 134.730], ["M9", 235.216, 136.330], ["M9", 235.216, 137.930], ["M9", 235.216, 139.530], ["M9", 229.216, 129.930], ["M9", 229.216, 131.530], ["M9", 229.216, 133.130],
  ["M9", 229.216, 134.730], ["M9", 229.216, 136.330], ["M9", 229.216, 137.930], ["M9", 229.216, 139.530], ["M9", 271.216, 129.930], ["M9", 271.216, 131.530], ["M9", 271.216, 133.130], ["M9", 271.216, 134.730],
  ["M9", 271.216, 136.330], ["M9", 271.216, 137.930], ["M9", 271.216, 139.530], ["M9", 265.216, 129.930], ["M9", 265.216, 131.530], ["M9", 265.216, 133.130], ["M9", 265.216, 134.730], ["M9", 265.216, 136.330],
  ["M9", 265.216, 137.930], ["M9", 265.216, 139.530], ["M9", 313.216, 129.930], ["M9", 313.216, 131.530], ["M9", 313.216, 133.130], ["M9", 313.216, 134.730], ["M9", 313.216, 136.330], ["M9", 313.216, 137.930],
  ["M9", 313.216, 139.530], ["M9", 307.216, 129.930], ["M9", 307.216, 131.530], ["M9", 307.216, 133.130], ["M9", 307.216, 134.730], ["M9", 307.216, 136.330], ["M9", 307.216, 137.930], ["M9", 307.216, 139.530],
  ["M9", 31.216, 169.930], ["M9", 31.216, 171.530], ["M9", 31.216, 173.130], ["M9", 31.216, 174.730], ["M9", 31.216, 176.330], ["M9", 31.216, 177.930], ["M9", 31.216, 179.530], ["M9", 25.216, 169.930],
  ["M9", 25.216, 171.530], ["M9", 25.216, 173.130], ["M9", 25.216, 174.730], ["M9", 25.216, 176.330], ["M9", 25.216, 177.930], ["M9", 25.216, 179.530], ["M9", 73.216, 169.930], ["M9", 73.216, 171.530],
  ["M9", 73.216, 173.130], ["M9", 73.216, 174.730], ["M9", 73.216, 176.330], ["M9", 73.216, 177.930], ["M9", 73.216, 179.530], ["M9", 67.216, 169.930], ["M9", 67.216, 171.530], ["M9", 67.216, 173.130],
  ["M9", 67.216, 174.730], ["M9", 67.216, 176.330], ["M9", 67.216, 177.930], ["M9", 67.216, 179.530], ["M9", 115.216, 169.930], ["M9", 115.216, 171.530], ["M9", 115.216, 173.130], ["M9", 115.216, 174.730],
  ["M9", 115.216, 176.330], ["M9", 115.216, 177.930], ["M9", 115.216, 179.530], ["M9", 109.216, 169.930], ["M9", 109.216, 171.530], ["M9", 109.216, 173.130], ["M9", 109.216, 174.730], ["M9", 109.216, 176.330],
  ["M9", 109.216, 177.930], ["M9", 109.216, 179.530], ["M9", 151.216, 169.930], ["M9", 151.216, 171.530], ["M9", 151.216, 173.130], ["M9", 151.216, 174.730], ["M9", 151.216, 176.330], ["M9", 151.216, 177.930],
  ["M9", 151.216, 179.530], ["M9", 145.216, 169.930], ["M9", 145.216, 171.530], ["M9", 145.216, 173.130], ["M9", 145.216, 174.730], ["M9", 145.216, 176.330], ["M9", 145.216, 177.930], ["M9", 145.216, 179.530],
  ["M9", 193.216, 169.930], ["M9", 193.216, 171.530], ["M9", 193.216, 173.130], ["M9", 193.216, 174.730], ["M9", 193.216, 176.330], ["M9", 193.216, 177.930], ["M9", 193.216, 179.530], ["M9", 187.216, 169.930],
  ["M9", 187.216, 171.530], ["M9", 187.216, 173.130], ["M9", 187.216, 174.730], ["M9", 187.216, 176.330], ["M9", 187.216, 177.930], ["M9", 187.216, 179.530], ["M9", 235.216, 169.930], ["M9", 235.216, 171.530],
  ["M9", 235.216, 173.130], ["M9", 235.216, 174.730], ["M9", 235.216, 176.330], ["M9", 235.216, 177.930], ["M9", 235.216, 179.530], ["M9", 229.216, 169.930], ["M9", 229.216, 171.530], ["M9", 229.216, 173.130],
  ["M9", 229.216, 174.730], ["M9", 229.216, 176.330], ["M9", 229.216, 177.930], ["M9", 229.216, 179.530], ["M9", 271.216, 169.930], ["M9", 271.216, 171.530], ["M9", 271.216, 173.130], ["M9", 271.216, 174.730],
  ["M9", 271.216, 176.330], ["M9", 271.216, 177.930], ["M9", 271.216, 179.530], ["M9", 265.216, 169.930], ["M9", 265.216, 171.530], ["M9", 265.216, 173.130], ["M9", 265.216, 174.730], ["M9", 265.216, 176.330],
  ["M9", 265.216, 177.930], ["M9", 265.216, 179.530], ["M9", 313.216, 169.930], ["M9", 313.216, 171.530], ["M9", 313.216, 173.130], ["M9", 313.216, 174.730], ["M9", 313.216, 176.330], ["M9", 313.216, 177.930],
  ["M9", 313.216, 179.530], ["M9", 307.216, 169.930], ["M9", 307.216, 171.530], ["M9", 307.216, 173.130], ["M9", 307.216, 174.730], ["M9", 307.216, 176.330], ["M9", 307.216, 177.930], ["M9", 307.216, 179.530],
  ["M9", 31.216, 209.930], ["M9", 31.216, 211.530], ["M9", 31.216, 213.130], ["M9", 31.216, 214.730], ["M9", 31.216, 216.330], ["M9", 31.216, 217.930], ["M9", 31.216, 219.530], ["M9", 25.216, 209.930],
  ["M9", 25.216, 211.530], ["M9", 25.216, 213.130], ["M9", 25.216, 214.730], ["M9", 25.216, 216.330], ["M9", 25.216, 217.930], ["M9", 25.216, 219.530], ["M9", 73.216, 209.930], ["M9", 73.216, 211.530],
  ["M9", 73.216, 213.130], ["M9", 73.216, 214.730], ["M9", 73.216, 216.330], ["M9", 73.216, 217.930], ["M9", 73.216, 219.530], ["M9", 67.216, 209.930], ["M9", 67.216, 211.530], ["M9", 67.216, 213.130],
  ["M9", 67.216, 214.730], ["M9", 67.216, 216.330], ["M9", 67.216, 217.930], ["M9", 67.216, 219.530], ["M9", 115.216, 209.930], ["M9", 115.216, 211.530], ["M9", 115.216, 213.130], ["M9", 115.216, 214.730],
  ["M9", 115.216, 216.330], ["M9", 115.216, 217.930], ["M9", 115.216, 219.530], ["M9", 109.216, 209.930], ["M9", 109.216, 211.530], ["M9", 109.216, 213.130], ["M9", 109.216, 214.730], ["M9", 109.216, 216.330],
  ["M9", 109.216, 217.930], ["M9", 109.216, 219.530], ["M9", 151.216, 209.930], ["M9", 151.216, 211.530], ["M9", 151.216, 213.130], ["M9", 151.216, 214.730], ["M9", 151.216, 216.330], ["M9", 151.216, 217.930],
  ["M9", 151.216, 219.530], ["M9", 145.216, 209.930], ["M9", 145.216, 211.530], ["M9", 145.216, 213.130], ["M9", 145.216, 214.730], ["M9", 145.216, 216.330], ["M9", 145.216, 217.930], ["M9", 145.216, 219.530],
  ["M9", 193.216, 209.930], ["M9", 193.216, 211.530], ["M9", 193.216, 213.130], ["M9", 193.216, 214.730], ["M9", 193.216, 216.330], ["M9", 193.216, 217.930], ["M9", 193.216, 219.530], ["M9", 187.216, 209.930],
  ["M9", 187.216, 211.530], ["M9", 187.216, 213.130], ["M9", 187.216, 214.730], ["M9", 187.216, 216.330], ["M9", 187.216, 217.930], ["M9", 187.216, 219.530], ["M9", 235.216, 209.930], ["M9", 235.216, 211.530],
  ["M9", 235.216, 213.130], ["M9", 235.216, 214.730], ["M9", 235.216, 216.330], ["M9", 235.216, 217.930], ["M9", 235.216, 219.530], ["M9", 229.216, 209.930], ["M9", 229.216, 211.530], ["M9", 229.216, 213.130],
  ["M9", 229.216, 214.730], ["M9", 229.216, 216.330], ["M9", 229.216, 217.930], ["M9", 229.216, 219.530], ["M9", 271.216, 209.930], ["M9", 271.216, 211.530], ["M9", 271.216, 213.130], ["M9", 271.216, 214.730],
  ["M9", 271.216, 216.330], ["M9", 271.216, 217.930], ["M9", 271.216, 219.530], ["M9", 265.216, 209.930], ["M9", 265.216, 211.530], ["M9", 265.216, 213.130], ["M9", 265.216, 214.730], ["M9", 265.216, 216.330],
  ["M9", 265.216, 217.930], ["M9", 265.216, 219.530], ["M9", 313.216, 209.930], ["M9", 313.216, 211.530], ["M9", 313.216, 213.130], ["M9", 313.216, 214.730], ["M9", 313.216, 216.330], ["M9", 313.216, 217.930],
  ["M9", 313.216, 219.530], ["M9", 307.216, 209.930], ["M9", 307.216, 211.530], ["M9", 307.216, 213.130], ["M9", 307.216, 214.730], ["M9", 307.216, 216.330], ["M9", 307.216, 217.930], ["M9", 307.216, 219.530],
]
sources.VSS = [
  ["M9", 10.216, 9.930], ["M9", 10.216, 11.530], ["M9", 10.216, 13.130], ["M9", 10.216, 14.730], ["M9", 10.216, 16.330], ["M9", 10.216, 17.930], ["M9", 10.216, 19.530], ["M9", 52.216, 9.930],
  ["M9", 52.216, 11.530], ["M9", 52.216, 13.130], ["M9", 52.216, 14.730], ["M9", 52.216, 16.330], ["M9", 52.216, 17.930], ["M9", 52.216, 19.530], ["M9", 46.216, 9.930], ["M9", 46.216, 11.530],
  ["M9", 46.216, 13.130], ["M9", 46.216, 14.730], ["M9", 46.216, 16.330], ["M9", 46.216, 17.930], ["M9", 46.216, 19.530], ["M9", 94.216, 9.930], ["M9", 94.216, 11.530], ["M9", 94.216, 13.130],
  ["M9", 94.216, 14.730], ["M9", 94.216, 16.330], ["M9", 94.216, 17.930], ["M9", 94.216, 19.530], ["M9", 88.216, 9.930], ["M9", 88.216, 11.530], ["M9", 88.216, 13.130], ["M9", 88.216, 14.730],
  ["M9", 88.216, 16.330], ["M9", 88.216, 17.930], ["M9", 88.216, 19.530], ["M9", 130.216, 9.930], ["M9", 130.216, 11.530], ["M9", 130.216, 13.130], ["M9", 130.216, 14.730], ["M9", 130.216, 16.330],
  ["M9", 130.216, 17.930], ["M9", 130.216, 19.530], ["M9", 172.216, 9.930], ["M9", 172.216, 11.530], ["M9", 172.216, 13.130], ["M9", 172.216, 14.730], ["M9", 172.216, 16.330], ["M9", 172.216, 17.930],
  ["M9", 172.216, 19.530], ["M9", 166.216, 9.930], ["M9", 166.216, 11.530], ["M9", 166.216, 13.130], ["M9", 166.216, 14.730], ["M9", 166.216, 16.330], ["M9", 166.216, 17.930], ["M9", 166.216, 19.530],
  ["M9", 214.216, 9.930], ["M9", 214.216, 11.530], ["M9", 214.216, 13.130], ["M9", 214.216, 14.730], ["M9", 214.216, 16.330], ["M9", 214.216, 17.930], ["M9", 214.216, 19.530], ["M9", 208.216, 9.930],
  ["M9", 208.216, 11.530], ["M9", 208.216, 13.130], ["M9", 208.216, 14.730], ["M9", 208.216, 16.330], ["M9", 208.216, 17.930], ["M9", 208.216, 19.530], ["M9", 250.216, 9.930], ["M9", 250.216, 11.530],
  ["M9", 250.216, 13.130], ["M9", 250.216, 14.730], ["M9", 250.216, 16.330], ["M9", 250.216, 17.930], ["M9", 250.216, 19.530], ["M9", 292.216, 9.930], ["M9", 292.216, 11.530], ["M9", 292.216, 13.130],
  ["M9", 292.216, 14.730], ["M9", 292.216, 16.330], ["M9", 292.216, 17.930], ["M9", 292.216, 19.530], ["M9", 286.216, 9.930], ["M9", 286.216, 11.530], ["M9", 286.216, 13.130], ["M9", 286.216, 14.730],
  ["M9", 286.216, 16.330], ["M9", 286.216, 17.930], ["M9", 286.216, 19.530], ["M9", 10.216, 49.930], ["M9", 10.216, 51.530], ["M9", 10.216, 53.130], ["M9", 10.216, 54.730], ["M9", 10.216, 56.330],
  ["M9", 10.216, 57.930], ["M9", 10.216, 59.530], ["M9", 52.216, 49.930], ["M9", 52.216, 51.530], ["M9", 52.216, 53.130], ["M9", 52.216, 54.730], ["M9", 52.216, 56.330], ["M9", 52.216, 57.930],
  ["M9", 52.216, 59.530], ["M9", 46.216, 49.930], ["M9", 46.216, 51.530], ["M9", 46.216, 53.130], ["M9", 46.216, 54.730], ["M9", 46.216, 56.330], ["M9", 46.216, 57.930], ["M9", 46.216, 59.530],
  ["M9", 94.216, 49.930], ["M9", 94.216, 51.530], ["M9", 94.216, 53.130], ["M9", 94.216, 54.730], ["M9", 94.216, 56.330], ["M9", 94.216, 57.930], ["M9", 94.216, 59.530], ["M9", 88.216, 49.930],
  ["M9", 88.216, 51.530], ["M9", 88.216, 53.130], ["M9", 88.216, 54.730], ["M9", 88.216, 56.330], ["M9", 88.216, 57.930], ["M9", 88.216, 59.530], ["M9", 130.216, 49.930], ["M9", 130.216, 51.530],
  ["M9", 130.216, 53.130], ["M9", 130.216, 54.730], ["M9", 130.216, 56.330], ["M9", 130.216, 57.930], ["M9", 130.216, 59.530], ["M9", 172.216, 49.930], ["M9", 172.216, 51.530], ["M9", 172.216, 53.130],
  ["M9", 172.216, 54.730], ["M9", 172.216, 56.330], ["M9", 172.216, 57.930], ["M9", 172.216, 59.530], ["M9", 166.216, 49.930], ["M9", 166.216, 51.530], ["M9", 166.216, 53.130], ["M9", 166.216, 54.730],
  ["M9", 166.216, 56.330], ["M9", 166.216, 57.930], ["M9", 166.216, 59.530], ["M9", 214.216, 49.930], ["M9", 214.216, 51.530], ["M9", 214.216, 53.130], ["M9", 214.216, 54.730], ["M9", 214.216, 56.330],
  ["M9", 214.216, 57.930], ["M9", 214.216, 59.530], ["M9", 208.216, 49.930], ["M9", 208.216, 51.530], ["M9", 208.216, 53.130], ["M9", 208.216, 54.730], ["M9", 208.216, 56.330], ["M9", 208.216, 57.930],
  ["M9", 208.216, 59.530], ["M9", 250.216, 49.930], ["M9", 250.216, 51.530], ["M9", 250.216, 53.130], ["M9", 250.216, 54.730], ["M9", 250.216, 56.330], ["M9", 250.216, 57.930], ["M9", 250.216, 59.530],
  ["M9", 292.216, 49.930], ["M9", 292.216, 51.530], ["M9", 292.216, 53.130], ["M9", 292.216, 54.730], ["M9", 292.216, 56.330], ["M9", 292.216, 57.930], ["M9", 292.216, 59.530], ["M9", 286.216, 49.930],
  ["M9", 286.216, 51.530], ["M9", 286.216, 53.130], ["M9", 286.216, 54.730], ["M9", 286.216, 56.330], ["M9", 286.216, 57.930], ["M9", 286.216, 59.530], ["M9", 10.216, 89.930], ["M9", 10.216, 91.530],
  ["M9", 10.216, 93.130], ["M9", 10.216, 94.730], ["M9", 10.216, 96.330], ["M9", 10.216, 97.930], ["M9", 10.216, 99.530], ["M9", 52.216, 89.930], ["M9", 52.216, 91.530], ["M9", 52.216, 93.130],
  ["M9", 52.216, 94.730], ["M9", 52.216, 96.330], ["M9", 52.216, 97.930], ["M9", 52.216, 99.530], ["M9", 46.216, 89.930], ["M9", 46.216, 91.530], ["M9", 46.216, 93.130], ["M9", 46.216, 94.730],
  ["M9", 46.216, 96.330], ["M9", 46.216, 97.930], ["M9", 46.216, 99.530], ["M9", 94.216, 89.930], ["M9", 94.216, 91.530], ["M9", 94.216, 93.130], ["M9", 94.216, 94.730], ["M9", 94.216, 96.330],
  ["M9", 94.216, 97.930], ["M9", 94.216, 99.530], ["M9", 88.216, 89.930], ["M9", 88.216, 91.530], ["M9", 88.216, 93.130], ["M9", 88.216, 94.730], ["M9", 88.216, 96.330], ["M9", 88.216, 97.930],
  ["M9", 88.216, 99.530], ["M9", 130.216, 89.930], ["M9", 130.216, 91.530], ["M9", 130.216, 93.130], ["M9", 130.216, 94.730], ["M9", 130.216, 96.330], ["M9", 130.216, 97.930], ["M9", 130.216, 99.530],
  ["M9", 172.216, 89.930], ["M9", 172.216, 91.530], ["M9", 172.216, 93.130], ["M9", 172.216, 94.730], ["M9", 172.216, 96.330], ["M9", 172.216, 97.930], ["M9", 172.216, 99.530], ["M9", 166.216, 89.930],
  ["M9", 166.216, 91.530], ["M9", 166.216, 93.130], ["M9", 166.216, 94.730], ["M9", 166.216, 96.330], ["M9", 166.216, 97.930], ["M9", 166.216, 99.530], ["M9", 214.216, 89.930], ["M9", 214.216, 91.530],
  ["M9", 214.216, 93.130], ["M9", 214.216, 94.730], ["M9", 214.216, 96.330], ["M9", 214.216, 97.930], ["M9", 214.216, 99.530], ["M9", 208.216, 89.930], ["M9", 208.216, 91.530], ["M9", 208.216, 93.130],
  ["M9", 208.216, 94.730], ["M9", 208.216, 96.330], ["M9", 208.216, 97.930], ["M9", 208.216, 99.530], ["M9", 250.216, 89.930], ["M9", 250.216, 91.530], ["M9", 250.216, 93.130], ["M9", 250.216, 94.730],
  ["M9", 250.216, 96.330], ["M9", 250.216, 97.930], ["M9", 250.216, 99.530], ["M9", 292.216, 89.930], ["M9", 292.216, 91.530], ["M9", 292.216, 93.130], ["M9", 292.216, 94.730], ["M9", 292.216, 96.330],
  ["M9", 292.216, 97.930], ["M9", 292.216, 99.530], ["M9", 286.216, 89.930], ["M9", 286.216, 91.530], ["M9", 286.216, 93.130], ["M9", 286.216, 94.730], ["M9", 286.216, 96.330], ["M9", 286.216, 97.930],
  ["M9", 286.216, 99.530], ["M9", 10.216, 129.930], ["M9", 10.216, 131.530], ["M9", 10.216, 133.130], ["M9", 10.216, 134.730], ["M9", 10.216, 136.330], ["M9", 10.216, 137.930], ["M9", 10.216, 139.530],
  ["M9", 52.216, 129.930], ["M9", 52.216, 131.530], ["M9", 52.216, 133.130], ["M9", 52.216, 134.730], ["M9", 52.216, 136.330], ["M9", 52.216, 137.930], ["M9", 52.216, 139.530], ["M9", 46.216, 129.930],
  ["M9", 46.216, 131.530], ["M9", 46.216, 133.130], ["M9", 46.216, 134.730], ["M9", 46.216, 136.330], ["M9", 46.216, 137.930], ["M9", 46.216, 139.530], ["M9", 94.216, 129.930], ["M9", 94.216, 131.530],
  ["M9", 94.216, 133.130], ["M9", 94.216, 134.730], ["M9", 94.216, 136.330], ["M9", 94.216, 137.930], ["M9", 94.216, 139.530], ["M9", 88.216, 129.930], ["M9", 88.216, 131.530], ["M9", 88.216, 133.130],
  ["M9", 88.216, 134.730], ["M9", 88.216, 136.330], ["M9", 88.216, 137.930], ["M9", 88.216, 139.530], ["M9", 130.216, 129.930], ["M9", 130.216, 131.530], ["M9", 130.216, 133.130], ["M9", 130.216, 134.730],
  ["M9", 130.216, 136.330], ["M9", 130.216, 137.930], ["M9", 130.216, 139.530], ["M9", 172.216, 129.930], ["M9", 172.216, 131.530], ["M9", 172.216, 133.130], ["M9", 172.216, 134.730], ["M9", 172.216, 136.330],
  ["M9", 172.216, 137.930], ["M9", 172.216, 139.530], ["M9", 166.216, 129.930], ["M9", 166.216, 131.530], ["M9", 166.216, 133.130], ["M9", 166.216, 134.730], ["M9", 166.216, 136.330], ["M9", 166.216, 137.930],
  ["M9", 166.216, 139.530], ["M9", 214.216, 129.930], ["M9", 214.216, 131.530], ["M9", 214.216, 133.130], ["M9", 214.216, 134.730], ["M9", 214.216, 136.330], ["M9", 214.216, 137.930], ["M9", 214.216, 139.530],
  ["M9", 208.216, 129.930], ["M9", 208.216, 131.530], ["M9", 208.216, 133.130], ["M9", 208.216, 134.730], ["M9", 208.216, 136.330], ["M9", 208.216, 137.930], ["M9", 208.216, 139.530], ["M9", 250.216, 129.930],
  ["M9", 250.216, 131.530], ["M9", 250.216, 133.130], ["M9", 250.216, 134.730], ["M9", 250.216, 136.330], ["M9", 250.216, 137.930], ["M9", 250.216, 139.530], ["M9", 292.216, 129.930], ["M9", 292.216, 131.530],
  ["M9", 292.216, 133.130], ["M9", 292.216, 134.730], ["M9", 292.216, 136.330], ["M9", 292.216, 137.930], ["M9", 292.216, 139.530], ["M9", 286.216, 129.930], ["M9", 286.216, 131.530], ["M9", 286.216, 133.130],
  ["M9", 286.216, 134.730], ["M9", 286.216, 136.330], ["M9", 286.216, 137.930], ["M9", 286.216, 139.530], ["M9", 10.216, 169.930], ["M9", 10.216, 171.530], ["M9", 10.216, 173.130], ["M9", 10.216, 174.730],
  ["M9", 10.216, 176.330], ["M9", 10.216, 177.930], ["M9", 10.216, 179.530], ["M9", 52.216, 169.930], ["M9", 52.216, 171.530], ["M9", 52.216, 173.130], ["M9", 52.216, 174.730], ["M9", 52.216, 176.330],
  ["M9", 52.216, 177.930], ["M9", 52.216, 179.530], ["M9", 46.216, 169.930], ["M9", 46.216, 171.530], ["M9", 46.216, 173.130], ["M9", 46.216, 174.730], ["M9", 46.216, 176.330], ["M9", 46.216, 177.930],
  ["M9", 46.216, 179.530], ["M9", 94.216, 169.930], ["M9", 94.216, 171.530], ["M9", 94.216, 173.130], ["M9", 94.216, 174.730], ["M9", 94.216, 176.330], ["M9", 94.216, 177.930], ["M9", 94.216, 179.530],
  ["M9", 88.216, 169.930], ["M9", 88.216, 171.530], ["M9", 88.216, 173.130], ["M9", 88.216, 174.730], ["M9", 88.216, 176.330], ["M9", 88.216, 177.930], ["M9", 88.216, 179.530], ["M9", 130.216, 169.930],
  ["M9", 130.216, 171.530], ["M9", 130.216, 173.130], ["M9", 130.216, 174.730], ["M9", 130.216, 176.330], ["M9", 130.216, 177.930], ["M9", 130.216, 179.530], ["M9", 172.216, 169.930], ["M9", 172.216, 171.530],
  ["M9", 172.216, 173.130], ["M9", 172.216, 174.730], ["M9", 172.216, 176.330], ["M9", 172.216, 177.930], ["M9", 172.216, 179.530], ["M9", 166.216, 169.930], ["M9", 166.216, 171.530], ["M9", 166.216, 173.130],
  ["M9", 166.216, 174.730], ["M9", 166.216, 176.330], ["M9", 166.216, 177.930], ["M9", 166.216, 179.530], ["M9", 214.216, 169.930], ["M9", 214.216, 171.530], ["M9", 214.216, 173.130], ["M9", 214.216, 174.730],
  ["M9", 214.216, 176.330], ["M9", 214.216, 177.930], ["M9", 214.216, 179.530], ["M9", 208.216, 169.930], ["M9", 208.216, 171.530], ["M9", 208.216, 173.130], ["M9", 208.216, 174.730], ["M9", 208.216, 176.330],
  ["M9", 208.216, 177.930], ["M9", 208.216, 179.530], ["M9", 250.216, 169.930], ["M9", 250.216, 171.530], ["M9", 250.216, 173.130], ["M9", 250.216, 174.730], ["M9", 250.216, 176.330], ["M9", 250.216, 177.930],
  ["M9", 250.216, 179.530], ["M9", 292.216, 169.930], ["M9", 292.216, 171.530], ["M9", 292.216, 173.130], ["M9", 292.216, 174.730], ["M9", 292.216, 176.330], ["M9", 292.216, 177.930], ["M9", 292.216, 179.530],
  ["M9", 286.216, 169.930], ["M9", 286.216, 171.530], ["M9", 286.216, 173.130], ["M9", 286.216, 174.730], ["M9", 286.216, 176.330], ["M9", 286.216, 177.930], ["M9", 286.216, 179.530], ["M9", 10.216, 209.930],
  ["M9", 10.216, 211.530], ["M9", 10.216, 213.130], ["M9", 10.216, 214.730], ["M9", 10.216, 216.330], ["M9", 10.216, 217.930], ["M9", 10.216, 219.530], ["M9", 52.216, 209.930], ["M9", 52.216, 211.530],
  ["M9", 52.216, 213.130], ["M9", 52.216, 214.730], ["M9", 52.216, 216.330], ["M9", 52.216, 217.930], ["M9", 52.216, 219.530], ["M9", 46.216, 209.930], ["M9", 46.216, 211.530], ["M9", 46.216, 213.130],
  ["M9", 46.216, 214.730], ["M9", 46.216, 216.330], ["M9", 46.216, 217.930], ["M9", 46.216, 219.530], ["M9", 94.216, 209.930], ["M9", 94.216, 211.530], ["M9", 94.216, 213.130], ["M9", 94.216, 214.730],
  ["M9", 94.216, 216.330], ["M9", 94.216, 217.930], ["M9", 94.216, 219.530], ["M9", 88.216, 209.930], ["M9", 88.216, 211.530], ["M9", 88.216, 213.130], ["M9", 88.216, 214.730], ["M9", 88.216, 216.330],
  ["M9", 88.216, 217.930], ["M9", 88.216, 219.530], ["M9", 130.216, 209.930], ["M9", 130.216, 211.530], ["M9", 130.216, 213.130], ["M9", 130.216, 214.730], ["M9", 130.216, 216.330], ["M9", 130.216, 217.930],
  ["M9", 130.216, 219.530], ["M9", 172.216, 209.930], ["M9", 172.216, 211.530], ["M9", 172.216, 213.130], ["M9", 172.216, 214.730], ["M9", 172.216, 216.330], ["M9", 172.216, 217.930], ["M9", 172.216, 219.530],
  ["M9", 166.216, 209.930], ["M9", 166.216, 211.530], ["M9", 166.216, 213.130], ["M9", 166.216, 214.730], ["M9", 166.216, 216.330], ["M9", 166.216, 217.930], ["M9", 166.216, 219.530], ["M9", 214.216, 209.930],
  ["M9", 214.216, 211.530], ["M9", 214.216, 213.130], ["M9", 214.216, 214.730], ["M9", 214.216, 216.330], ["M9", 214.216, 217.930], ["M9", 214.216, 219.530], ["M9", 208.216, 209.930], ["M9", 208.216, 211.530],
  ["M9", 208.216, 213.130], ["M9", 208.216, 214.730], ["M9", 208.216, 216.330], ["M9", 208.216, 217.930], ["M9", 208.216, 219.530], ["M9", 250.216, 209.930], ["M9", 250.216, 211.530], ["M9", 250.216, 213.130],
  ["M9", 250.216, 214.730], ["M9", 250.216, 216.330], ["M9", 250.216, 217.930], ["M9", 250.216, 219.530], ["M9", 292.216, 209.930], ["M9", 292.216, 211.530], ["M9", 292.216, 213.130], ["M9", 292.216, 214.730],
  ["M9", 292.216, 216.330], ["M9", 292.216, 217.930], ["M9", 292.216, 219.530], ["M9", 286.216, 209.930], ["M9", 286.216, 211.530], ["M9", 286.216, 213.130], ["M9", 286.216, 214.730], ["M9", 286.216, 216.330],
  ["M9", 286.216, 217.930], ["M9", 286.216, 219.530],
]

[[coverage.exclude]]
module = "cda_lane_reciprocal"
text = ["if (refined_4[31]) begin"]
reason = "refined_4 never reaches 2^31. Both denominators, v + d1 and S, are rounded to normalized mantissas with bit 15 set, and over all 32,768 such values the seed and one Newton step give at most 0x7FFF017F."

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
