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

Every level is routed to GDS at 941 ps. The design is **not signed off**.
`cda_conditioner` signs off: `SIGNOFF PASS` in run `r31`, on its database
rebuilt from the clock tree by commit `f849bcd`'s tree stage
(`runs/r31_clock_slew_split.rst`). `cda_lane` ends in `SIGNOFF FAIL` in run
`r29` on clock slew and one signal slew pin; its rebuild from the same tree
stage (with useful skew at two input-path ends, commit `9c199a4`) had
reached detailed route when this README was written, and is recorded in
`r31`. `cda_top` ends in `SIGNOFF FAIL` in run `r30`, built on the
partitions' `r29` views, on clock slew on two pins, one routing marker and
the partitions' verdicts; it is to be rebuilt on the partitions' `r31`
views. What fails is listed in `tb/pending` with its figure and cause. The
RTL is frozen.

Figures below name their run: `r31` for the conditioner (commit `4d85740`
records it), `r29` for the lane (commit `993a52b`) and `r30` for the top
(commit `f1ba55b`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 941 ps | setup met at every level (lane +4.8 ps, conditioner +8.8 ps, top +13.1 ps); hold met at every level and both corners (conditioner +4.7 ps, top +3.4 ps at FF) | sign-off, r29 (lane), r31 (conditioner), r30 (top) |
| Clock-pin slew at TT | at most 60 ps (sign-off) | conditioner 49.3 ps (r31); lane 73.3 ps, 41 pins over (r29); top 75.6 ps, 2 pins over (r30) | sign-off |
| Port-register skew | 5% of the period (47.05 ps, sign-off) | conditioner 34.3 ps (r31), lane 18.1 ps (r29), top 29.6 ps (r30) | sign-off |
| Field of 2,048 contacts, interleaved pulses | at most 8,200 cycles | 8,192 cycles | bench `workload` |
| Field with aligned pulses | measured only | 9,643 cycles | bench `workload` |
| Macros | 36 | 36 (4 tables, 32 register files) | synthesis |
| Cells placed | about 125,000 | 281,017 routed (lane 59,969 x 4, conditioner 32,936, top 8,205) | r29 (lane), r31 (conditioner), r30 (top) |
| Die outline | 94,057 um2 | 349.1 x 269.5 um (1.30 to 1) | floorplan |
| Partition utilization, placed | 53% within half a point | lane 52.97%, conditioner 53.26% (routed density 61.2% and 60.9%) | `make check-targets`, r29 databases |
| Top channels | at most 12 um | 11.92 um widest (south strip) | `make check-targets`, r30 |
| Tap arrival spread | 20 ps | 16.2 ps slow, 11.2 ps fast | `make check-targets`, r30 |
| Flop skew across the hierarchy | 100 ps | 127.9 ps slow, 80.8 ps fast | `make flat-timing`, r30 |
| Insertion delay | 600 ps | 500.0 ps slow, 310.7 ps fast | `make flat-timing`, r30 |
| Port budgets in flat timing | per port class | every class within its budget; conditioner inputs 33.3% of 35% | `make flat-timing`, r30 |
| Hold-buffer area | under 10% of cell area | lane 7.63% (r29), conditioner 3.47% (r31), top 5.12% (r30) | `make check-targets` (conditioner: its `targets.tcl` step alone) |
| SLVT share | at most 32% | lane 1.36% (r29), conditioner 0.47% (r31), top 2.21% (r30) | `make check-targets` (conditioner: its `targets.tcl` step alone) |
| Static IR drop | 2.5% per rail: 0.5% in each partition, 2.0% at the top | lane passes its 0.5% (r29); conditioner 0.31% (r31); top 0.44% VDD, 0.49% VSS (r30) | sign-off |
| Power (SS, workload, `reg_clk` at 10 ns) | measured | lane 66.4 mW (r29), conditioner 42.5 mW (r31), top 311.1 mW with the partitions (r30, on the r29 partitions) | sign-off |
| Top DRC | no marker | no marker on the 189 of 945 windows that the deck ran on; r29's 9 V1.M2.EN.2 markers are gone | sign-off, r30 |
| Lane fit error against double precision | stated bound | 1.40 LSB intercept, 0.99 LSB slope | `model/lane_error.py` |
| Testbench | every run passes, under 40 s | 11 of 11 runs pass, about 11 s in all | sign-off, r30 |
| Mutants (top draw) | 85% over all modules, 70% in control | 28 of 30, 17 of 20 | sign-off, r30 |
| Coverage | 90% of lines and branches | passes (4 of 4 items) | sign-off, r30 |

## What is closed

- `cda_conditioner` signs off: `SIGNOFF PASS` in run `r31`, with clock
  slew 49.3 ps at TT and port skew 34.3 ps, on its database rebuilt from
  the clock tree.
- The specification, the review table, the model, the RTL and the testbench.
  The RTL is frozen (`doc/plan.rst`, "RTL freeze"), and coverage runs in CI.
- The flow from synthesis to GDS at every level: scan swap and stitch with
  buffered scan ports, the partitions' clock trees, the top's scripted
  H-tree routed on M6 and M7 with padded via stacks and held through both
  routes, the top's register tree split at 45 um, global and detailed
  route, a routed threshold-voltage ECO for setup, hold and port-register
  skew, fill and stream.
- Partition views written from the final databases, one corner a session,
  with the M5 supply pins split at the top's M8 pitch; the top is built only
  on them (a make dependency).
- Hand-off views of every level (`make handoff`): GDS, LEF, Liberty at three
  corners, netlist, SPEF and the SDC of each mode, each read back.
- Function: the top's bench, gate simulation on the final netlists of every
  level (workload with `reg_clk` at 10 ns), coverage and mutants pass in
  sign-off; each partition's own draw passes its mutant bar.
- Top timing in sign-off (r30): setup and hold at both corners, including
  the `result_ready` path that missed by 40.9 ps in r29, port skew, slew,
  grid, crossings, power and IR drop (0.44% and 0.49%).
- Scan shift through all 12 chains at the top's pins on the final netlists
  of every level, four-state reset, the trunk check (`make check-trunk`), the
  tap spread and every port budget of flat timing.
- Placed partition utilization within half a point of 53% (52.97% and
  53.26%), channels, hold-buffer area and SLVT share (`make check-targets`).

## What is open

Every item below is a row of `tb/pending` with its figure, cause and next
step.

- Clock slew at TT over 60 ps: lane 73.3 ps on 41 pins (r29), top 75.6 ps
  on 2 (r30). The slew is the leaf's wire. The tree stage now splits every
  clock net whose estimate reads over 40 ps at SS (35 in the lane), which
  took the conditioner to 49.3 ps in sign-off (r31) and the lane's worst
  clock pin at global route from 71.5 to 42.2 ps at SS; the rebuilt lane
  had not finished detailed route at this writing (`r31`). At the top the
  repeaters on the merger's output clock gate, which the tree builder hangs
  from a leaf 126 um away, made its registers 89 ps later in a routed trial;
  that gate's clock is to come from near the register tree's root first.
- Flop skew across the levels, 127.9 ps at SS against 100 ps (r30), from the
  conditioner's own tree, whose skew the split raised from 138 to 151 ps in
  the flow's figures (r31); and flat setup -1.7 ps on `rst_n` to its first
  synchronizer stage (sign-off's own timing passes it).
- The lane's one slew pin (`place2582/A`, 363.3 ps against 320 ps, r29).
- The top's routing check: one Corner_Spacing marker on M3 at a trunk
  stack's pad (r30). The route stages now hold a blockage around each pad;
  a trial route ended with no router violation, not yet judged by sign-off.
- `cda_top:levels`, which passes once the partitions do.
- Mutant survivor without a proof: in the lane's own draw,
  `det_exponent_sum < 0` stuck at 0 (`rtl/cda_lane_update.sv:846`). It is
  not equivalent: the lane's unit test `underflow` (`tests/lane/run.sh`)
  catches it at `fit_data`, but the top's bench cannot reach the clamp
  within its time bar, and the sign-off draw counts only that bench.
  `needs_credit` stuck at 1 is now caught by the bench's `backpressure` run
  (lane draw 19 of 20 in control logic).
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
