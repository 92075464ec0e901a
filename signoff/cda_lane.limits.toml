# Neuquen-CDA fit lane, hardened and placed four times
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 2.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at 53% partition utilization of the RTL frozen after the fit mends
# (about 18,300 um2 for the lane of r39, 7,626.5 um2 placed), with room for
# the mend of fits whose first two weighted samples are close in time
[[goal]]
figure = "die_area_um2"
max = 18600
