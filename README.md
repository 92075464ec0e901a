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

- `cda_conditioner` signs off: `SIGNOFF PASS` in run `r31`, and
  `signoff run --release` passes on the same database in run `r32`.
- `cda_top` was rebuilt in run `r32` with a new clock-tree stage for its
  clock gates and a fixed order for its trunk's pins
  (`runs/r32_top_clock_gates.rst`), on the conditioner's `r31` views and the
  lane's `r29` views. Its sign-off run ends in `SIGNOFF OPEN`: 28 checks
  pass, and the only open one is `levels`, since the lane's own run fails.
- `cda_lane` ends in `SIGNOFF FAIL` in run `r29` on clock slew and one
  signal slew pin. Its rebuild from the `r31` tree stage (worst clock pin
  42.2 ps at SS at global route, and the slew pin gone) has not reached its
  final stage: its detailed route leaves 5 to 10 violations along one
  register file's edge (`r32`).

What fails is listed in `tb/pending` with its figure and cause. The RTL is
frozen.

Figures below name their run: `r31` for the conditioner (commit `4d85740`
records it), `r29` for the lane (commit `993a52b`) and `r32` for the top
(commit `6702549`'s scripts; this README's commit records it).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 941 ps | setup met at every level (lane +4.8 ps, conditioner +8.8 ps, top +19.7 ps); hold met at every level and both corners (conditioner +4.7 ps, top +4.2 ps at FF) | sign-off, r29 (lane), r31 (conditioner), r32 (top) |
| Clock-pin slew at TT | at most 60 ps (sign-off) | conditioner 49.3 ps (r31); top 28.9 ps (r32); lane 73.3 ps, 41 pins over (r29) | sign-off |
| Port-register skew | 5% of the period (47.05 ps, sign-off) | conditioner 34.3 ps (r31), lane 18.1 ps (r29), top 32.1 ps (r32) | sign-off |
| Field of 2,048 contacts, interleaved pulses | at most 8,200 cycles | 8,192 cycles | bench `workload` |
| Field with aligned pulses | measured only | 9,643 cycles | bench `workload` |
| Macros | 36 | 36 (4 tables, 32 register files) | synthesis |
| Cells placed | about 125,000 | 281,294 routed (lane 59,969 x 4, conditioner 32,936, top 8,482) | r29 (lane), r31 (conditioner), r32 (top) |
| Die outline | 94,057 um2 | 349.1 x 269.5 um (1.30 to 1) | floorplan |
| Partition utilization, placed | 53% within half a point | lane 52.97%, conditioner 53.26% (routed density 61.2% and 60.7%) | `make check-targets`, r29 and r31 databases |
| Top channels | at most 12 um | 11.92 um widest (south strip) | `make check-targets`, r32 |
| Tap arrival spread | 20 ps | 12.2 ps slow, 7.7 ps fast | `make check-targets`, r32 |
| Flop skew across the hierarchy | 100 ps | 137.3 ps slow, 68.7 ps fast | `make flat-timing`, r32 |
| Insertion delay | 600 ps | 514.7 ps slow, 314.4 ps fast | `make flat-timing`, r32 |
| Port budgets in flat timing | per port class | every class within its budget; conditioner inputs 34.7% of 35% | `make flat-timing`, r32 |
| Hold-buffer area | under 10% of cell area | lane 7.63% (r29), conditioner 3.47% (r31), top 6.49% (r32) | `make check-targets` |
| SLVT share | at most 32% | lane 1.36% (r29), conditioner 0.47% (r31), top 1.78% (r32) | `make check-targets` |
| Static IR drop | 2.5% per rail: 0.5% in each partition, 2.0% at the top | lane passes its 0.5% (r29); conditioner 0.31% (r31); top 0.44% VDD, 0.42% VSS (r32) | sign-off |
| Power (SS, workload, `reg_clk` at 10 ns) | measured | lane 66.4 mW (r29), conditioner 42.5 mW (r31), top 311.3 mW with the partitions (r32, on the lane's r29 run) | sign-off |
| Top DRC and LVS | no marker, no short | no judged marker on the 189 of 945 windows that the deck ran on (258 rules; 109,334 markers in 17 rules that stock blocks break too are not judged); LVS traced to the pins with no short | sign-off, r32 |
| Lane fit error against double precision | stated bound | 1.40 LSB intercept, 0.99 LSB slope | `model/lane_error.py` |
| Testbench | every run passes, under 40 s | 11 of 11 runs pass | sign-off, r32 |
| Mutants (top draw) | 85% over all modules, 70% in control | 28 of 30, 17 of 20 | sign-off, r32 |
| Coverage | 90% of lines and branches | 99.8% of lines (4 of 4 items) | sign-off, r32 |

## What is closed

- `cda_conditioner` signs off: `SIGNOFF PASS` in run `r31`, with clock
  slew 49.3 ps at TT and port skew 34.3 ps, and its release run passes
  (`r32`).
- `cda_top`'s own checks in sign-off (`r32`): setup and hold at every
  corner and in both modes, clock slew 28.9 ps at TT, port skew 32.1 ps,
  electrical slew, DRC on the windows it ran, LVS (r30's marker and r32a's short
  at a trunk stack are gone), grid, crossings, equivalence, gate
  simulation, power and IR drop (0.44% and 0.42%). Only `levels` is open.
- The top's clock tree: each clock gate stands at its registers' median
  point through the tree builder, widely spread gates are cloned, early
  gated branches get delay stages, and the trunk is planned the same way
  in every stage. The top's registers arrive within 61 ps of each other at
  SS (377.4 to 438.4 ps, r32), against 235 ps in the r31 trial.
- The specification, the review table, the model, the RTL and the testbench.
  The RTL is frozen (`doc/plan.rst`, "RTL freeze"), and coverage runs in CI.
- The flow from synthesis to GDS at every level: scan swap and stitch with
  buffered scan ports, the partitions' clock trees split by estimated slew,
  the top's scripted H-tree routed on M6 and M7 with padded via stacks and
  held through both routes, global and detailed route, a routed
  threshold-voltage ECO for setup, hold and port-register skew, fill and
  stream.
- Partition views written from the final databases, one corner a session,
  with the M5 supply pins split at the top's M8 pitch; the top is built only
  on them (a make dependency).
- Hand-off views of every level (`make handoff`): GDS, LEF, Liberty at three
  corners, netlist, SPEF and the SDC of each mode, each read back.
- Function: the top's bench, gate simulation on the final netlists of every
  level (workload with `reg_clk` at 10 ns), coverage and mutants pass in
  sign-off; each partition's own draw passes its mutant bar.
- Scan shift through all 12 chains at the top's pins on the final netlists
  of every level, the trunk check (`make check-trunk`), the tap spread, and
  in flat timing setup, hold and every port budget at both corners and in
  both modes (`r32`).
- Placed partition utilization within half a point of 53% (52.97% and
  53.26%), channels, hold-buffer area and SLVT share (`make check-targets`).

## What is open

Every item below is a row of `tb/pending` with its figure, cause and next
step.

- `cda_lane`: clock slew at TT, 73.3 ps on 41 pins, and one signal pin at
  363.3 ps of slew (`place2582/A`), both in `r29`. Its `r31` tree stage
  splits every clock net whose estimate reads over 35 ps at SS (42.2 ps at
  global route), and its global route's repair took the slew pin to 30.5 ps,
  but that database has not reached its final stage. Its detailed route
  held 4 violations from the 32nd iteration to the 46th (2 h 45 min, `r32`);
  stopped at 30 iterations it leaves 5, all along register file
  `u_state.g_bank[3].u_low` (M4 spacing to the macro, M3 spacing to `VSS`),
  and routing those nets again inside their global route gave 10. Next: the
  register files' pin access and the blockage along their edges.
- `cda_top:levels`, which passes once the lane does; the top must then be
  built again on the lane's new views.
- Flop skew across the levels, 137.3 ps at SS against 100 ps (`r32`), from
  the conditioner's own tree (its registers up to 324 ps after its tap),
  while the top's registers span 61 ps.
- Mutant survivor without a proof: in the lane's own draw,
  `det_exponent_sum < 0` stuck at 0 (`rtl/cda_lane_update.sv:846`). It is
  not equivalent: the lane's unit test `underflow` (`tests/lane/run.sh`)
  catches it at `fit_data`, but the top's bench cannot reach the clamp
  within its time bar, and the sign-off draw counts only that bench.
- The conditioner's route stage now stops the router at 30 iterations
  (`r32`); its route ended clean after 15, below that, but it has not been
  run again under the change, so `make` routes it again.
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
