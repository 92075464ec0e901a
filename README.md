# Neuquen-CDA

Neuquen-CDA is the charge-decay analyzer of an e-beam voltage-contrast image
computer. It takes four samples a cycle, fits a weighted two-parameter
least-squares line to the log of each contact's decaying signal over its 16
pulsed frames, classifies the fitted amplitude and decay rate, and returns one
64-bit record a contact. It is built in ASAP7 at 1.0625 GHz (SS corner) as a
top level, `cda_top`, with two hardened partitions, `cda_conditioner` (placed
once) and `cda_lane` (placed four times), around 36 SRAM macros.

![Top level after routing](doc/images/top_final.png)

## Status

Every level is routed to GDS at 941 ps and has had a full `signoff run` in
run `r29` (`runs/r29_minimum_input_delay_and_top_route.rst`). The design is
**not signed off**: all three levels end in `SIGNOFF FAIL`. What fails is
listed in `tb/pending` with its figure and cause. The RTL is frozen.
Figures below are from the layouts built by commit `993a52b` in run `r29`
(partitions and top), unless another run is named. Commit `039d2c6` then
changed only the top's final stage (supply pins of the trunk buffers), and
that stage was judged again with `signoff run --only grid,crossings,power,ir`
alone (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 941 ps | lane +4.8 ps, conditioner +11.6 ps setup; top -40.9 ps setup (`result_ready` input to the merger's output clock gate); hold met at every level and both corners | sign-off, r29 |
| Field of 2,048 contacts, interleaved pulses | at most 8,200 cycles | 8,192 cycles | bench `workload` |
| Field with aligned pulses | measured only | 9,643 cycles | bench `workload` |
| Macros | 36 | 36 (4 tables, 32 register files) | synthesis |
| Cells placed | about 125,000 | 281,205 routed (lane 59,969 x 4, conditioner 33,218, top 8,111) | r29 |
| Die outline | 94,057 um2 | 349.1 x 269.5 um (1.30 to 1) | floorplan |
| Partition utilization, placed | 53% within half a point | lane 52.97%, conditioner 53.26% (routed density 61.2% and 60.9%) | `make check-targets`, r29 |
| Top channels | at most 12 um | 11.92 um widest (south strip) | `make check-targets` |
| Tap arrival spread | 20 ps | 13.8 ps slow, 9.3 ps fast | `make check-targets`, r29 |
| Flop skew across the hierarchy | 100 ps | 135.6 ps slow, 75.7 ps fast | `make flat-timing`, r29 |
| Insertion delay | 600 ps | 498.3 ps slow, 309.2 ps fast | `make flat-timing`, r29 |
| Port budgets in flat timing | per port class | every class within its budget; conditioner configuration inputs 33.3% of 35% | `make flat-timing`, r29 |
| Hold-buffer area | under 10% of cell area | lane 7.63%, conditioner 3.93%, top 4.70% | r29 |
| SLVT share | at most 32% | lane 1.36%, conditioner 0.41%, top 1.33% | r29 |
| Static IR drop | 2.5% per rail: 0.5% in each partition, 2.0% at the top | lane and conditioner pass their 0.5%; top 0.53% (3.3 mV) | sign-off; top by `--only grid,crossings,power,ir` on the final stage of `039d2c6` |
| Power (SS, workload, `reg_clk` at 10 ns) | measured | lane 66.4 mW, conditioner 42.3 mW, top 310.9 mW with the partitions | sign-off, r29 |
| Top DRC | no marker | M6.W.2, M6.W.3 and M7.W.3 gone (2,459 markers in r24); 9 V1.M2.EN.2 markers at the trunk's tap buffer | sign-off, r29 (189 of 945 windows) |
| Lane fit error against double precision | stated bound | 1.40 LSB intercept, 0.99 LSB slope | `model/lane_error.py` |
| Testbench | every run passes, under 40 s | 11 of 11 runs pass, 5.9 s in all | `signoff run --only bench` |
| Mutants (top draw) | 85% over all modules, 70% in control | 28 of 30, 17 of 20 | sign-off, r29 |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | `signoff run --only coverage` |

## What is closed

- The specification, the review table, the model, the RTL and the testbench.
  The RTL is frozen (`doc/plan.rst`, "RTL freeze"), and coverage runs in CI.
- The flow from synthesis to GDS at every level: scan swap and stitch with
  buffered scan ports, the partitions' clock trees, the top's scripted
  H-tree routed on M6 and M7 and held through both routes, global and
  detailed route, a routed threshold-voltage ECO for setup and hold on every
  level, fill and stream. Every level routes with no router violation.
- Partition views written from the final databases, one corner a session,
  with the M5 supply pins split at the top's M8 pitch; the top is built only
  on them (a make dependency).
- Hand-off views of every level (`make handoff`): GDS, LEF, Liberty at three
  corners, netlist, SPEF and the SDC of each mode, each read back.
- Function: the top's bench, gate simulation on the final netlists of every
  level (workload with `reg_clk` at 10 ns), coverage and mutants pass in
  sign-off; each partition's own draw passes its mutant bar.
- Scan shift through all 12 chains at the top's pins on the final netlists
  of every level, four-state reset, the trunk check (`make check-trunk`), the
  tap spread and every port budget of flat timing, including the
  conditioner's configuration inputs (33.3% of 35%).
- Hold between neighbours at both corners, slack in both partitions, the
  conditioner's slew and the top's slew, and the top's static IR drop (0.53%
  against 2.0%, from the final stage of `039d2c6`).
- Placed partition utilization within half a point of 53% (52.97% and
  53.26%), channels, hold-buffer area and SLVT share (`make check-targets`).

## What is open

Every item below is a row of `tb/pending` with its figure, cause and next
step.

- Top setup: -40.9 ps at SS from the `result_ready` input to the merger's
  output clock gate, on a routed wire that global route read at -1.7 ps.
  Flat timing reads -43.0 ps on the same path.
- Clock trees: slew at TT over 60 ps on gated leaves at every level (lane
  73.3 ps on 41 pins, conditioner 70.8 ps on 36, top 116.8 ps on 44), port
  skew in the conditioner (49.8 ps against 47.05 ps) and at the top
  (54.7 ps), and flop skew across the levels, 135.6 ps at SS against
  100 ps, from the conditioner's own tree.
- The lane's one slew pin (`place2582/A`, 363.3 ps against 320 ps) on a
  register-file data net that the routed wire lengthened.
- The top's trunk: its own via stacks from M6 and M7 down to the trunk
  buffers break Min_Area on M2 to M6 and Cut_Short on V6 in the routing
  check, and V1.M2.EN.2 (9 markers) in DRC.
- `cda_top:levels`, which passes once the partitions do.
- Not yet judged by a whole sign-off run: the top's final stage of
  `039d2c6` (supply pins of the trunk buffers tied, the `scan_in` crossing
  listed). The whole r29 run of the top failed grid and crossings on those
  two and could not count IR; `--only grid,crossings,power,ir` on the new
  final stage passes all four.
- Mutant survivors without a proof of equivalence: in the lane's own r29
  draw, `det_exponent_sum < 0` stuck at 0 (`rtl/cda_lane_update.sv:846`)
  and `needs_credit` stuck at 1 (`rtl/cda_lane_issue.sv:36`); the draw
  passes its bar with them.
- The placed size is about 2.2 times the requirements' 125,000 cells,
  because a lane needs about 60,000 cells once routed (`doc/plan.rst`,
  "Sizes").
- The first field after reset or a fit clear gives records only for contacts
  with pulse frame 0 (`doc/design_review.rst`, S1).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, sizes and the
  project's own checks
- `doc/interface.rst`: ports, formats, register map and ordering rules
- `doc/design_review.rst`: review findings and what covers each
- `doc/testplan.rst`: the testbench's runs
- `doc/integration.rst`: outline, pins, clock, power, partitions and scan
  for the engineer who places the block
- `runs/`: the table of runs, the sign-off figures (`runs/signoff.csv`) and
  a record of each run that decided something

## Tools

The project needs the tools installed on the build machine: Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, Python 3 with NumPy, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7` (used in place),
and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from it counts as signed off.

## Test command

    make ci

runs what continuous integration runs (`.ci/run` calls it): the model's
error bound, the unit benches, the testbench through
`signoff run signoff/cda_top.toml --only lock,design,bench,mutants,coverage`,
the flow of `cda_lane` through global placement, `signoff run --early` on
every level, and the floorplan check, in three groups side by side
(specification, "Continuous integration").

    make signoff

builds every level to GDS from a clean checkout, writes the hand-off views,
runs `signoff run` on each level and then the project's own checks
(`scripts/signoff.sh`). It takes several hours.

    make handoff

writes the GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and the
SDC of each mode of every level from its final database into
`build/handoff/LEVEL/` and reads each view back.
