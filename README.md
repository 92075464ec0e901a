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

- `cda_conditioner` signs off: `SIGNOFF PASS` in run `r33`, with a clock
  tree whose widely spread gates are cloned (`runs/r33_edges_and_skew.rst`).
  Its release run was made on `r31` (pass), not yet on `r33`.
- `cda_lane` ends in `SIGNOFF FAIL` in run `r33`: 29 endpoints miss hold at
  FF by up to 2.8 ps, four pins read 352 ps of slew against 320 ps, and
  sign-off finds one routing marker. Its clock slew, open since `r29`,
  passes (40.8 ps at TT).
- `cda_top` was rebuilt in run `r33` on both partitions' `r33` views. Its
  sign-off run ends in `SIGNOFF OPEN`: 28 checks pass and only `levels` is
  open (setup +21.5 ps, hold +4.8 ps at FF, clock slew 28.9 ps, port skew
  29.1 ps, IR drop 0.36%).

What fails is listed in `tb/pending` with its figure and cause. The RTL is
frozen.

Figures below name their run: `r33` for the conditioner and the lane
(commit `4139657`'s scripts) and for the top, except where a row names
`r32`. This README's commit records them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 941 ps | setup met at every level (lane +15.6 ps, conditioner +22.8 ps, top +21.5 ps); hold met by the conditioner (+7.1 ps) and the top (+4.8 ps at FF), missed by the lane (-2.8 ps at FF on 29 endpoints) | sign-off, r33 |
| Clock-pin slew at TT | at most 60 ps (sign-off) | lane 40.8 ps, conditioner 40.6 ps, top 28.9 ps | sign-off, r33 |
| Port-register skew | 5% of the period (47.05 ps, sign-off) | conditioner 45.1 ps, lane 33.3 ps, top 29.1 ps | sign-off, r33 |
| Field of 2,048 contacts, interleaved pulses | at most 8,200 cycles | 8,192 cycles | bench `workload` |
| Field with aligned pulses | measured only | 9,643 cycles | bench `workload` |
| Macros | 36 | 36 (4 tables, 32 register files) | synthesis |
| Cells placed | about 125,000 | 286,647 routed (lane 61,314 x 4, conditioner 32,798, top 8,593) | r33 |
| Die outline | 94,057 um2 | 349.1 x 269.5 um (1.30 to 1) | floorplan |
| Partition utilization, placed | 53% within half a point | lane 52.97%, conditioner 53.26% (routed density 62.2% and 60.6% in r33) | `make check-targets` on the placed databases that r33 routed |
| Top channels | at most 12 um | 11.92 um widest (south strip) | `make check-targets`, r32 |
| Tap arrival spread | 20 ps | 12.2 ps slow, 7.7 ps fast | `make check-targets`, r32 |
| Flop skew across the hierarchy | 100 ps | 125.4 ps slow, 74.6 ps fast | `make flat-timing`, r33 |
| Insertion delay | 600 ps | 515.0 ps slow, 321.7 ps fast | `make flat-timing`, r33 |
| Port budgets in flat timing | per port class | every class within its budget; conditioner inputs 33.7% of 35% | `make flat-timing`, r33 |
| Hold-buffer area | under 10% of cell area | lane 8.34%, conditioner 3.33% (r33, flow summary), top 6.49% (r32) | flow summary, `make check-targets` (r32) |
| SLVT share | at most 32% | lane 1.5%, conditioner 0.4% (r33, flow summary, by count), top 1.78% (r32) | flow summary, `make check-targets` (r32) |
| Static IR drop | 2.5% per rail: 0.5% in each partition, 2.0% at the top | lane 0.29%, conditioner 0.27%, top 0.36% VDD, 0.35% VSS | sign-off, r33 |
| Power (SS, workload, `reg_clk` at 10 ns) | measured | lane 68.4 mW, conditioner 42.4 mW (r33), top 311.3 mW with the partitions (r32, on the lane's r29 run; r33's top run counts only its own cells, 3.2 mW, since no partition run of r33 is in `build/signoff/`) | sign-off |
| Top DRC and LVS | no marker, no short | no judged marker on the 189 of 945 windows that the deck ran on (258 rules; 109,334 markers in 17 rules that stock blocks break too are not judged); LVS traced to the pins with no short | sign-off, r32 |
| Lane fit error against double precision | stated bound | 1.40 LSB intercept, 0.99 LSB slope | `model/lane_error.py` |
| Testbench | every run passes, under 40 s | 11 of 11 runs pass | sign-off, r32 |
| Mutants (top draw) | 85% over all modules, 70% in control | 28 of 30, 17 of 20 | sign-off, r32 |
| Coverage | 90% of lines and branches | 99.8% of lines (4 of 4 items) | sign-off, r32 |

## What is closed

- `cda_conditioner` signs off: `SIGNOFF PASS` in run `r33`, with clock
  slew 40.6 ps at TT, port skew 45.1 ps and its registers within 86 ps of
  each other in flat timing (120 ps in `r32`).
- The lane's clock slew: 40.8 ps at TT in `r33` (73.3 ps on 41 pins in
  `r29`), from the tree stage's split of every clock net whose estimate
  reads over 35 ps.
- `cda_top`'s own checks in sign-off (`r33`): setup and hold at every
  corner and in both modes, clock slew 28.9 ps at TT, port skew 29.1 ps,
  electrical slew, DRC on the windows it ran, LVS, grid, crossings,
  equivalence, gate simulation, power and IR drop. Only `levels` is open.
- The top's clock tree: each clock gate stands at its registers' median
  point through the tree builder, widely spread gates are cloned, early
  gated branches get delay stages, the top's registers are delayed to the
  partitions' mean on fresh wire estimates (406.7 to 463.5 ps at SS in
  `r33`), and the trunk is planned the same way in every stage.
- The specification, the review table, the model, the RTL and the testbench.
  The RTL is frozen (`doc/plan.rst`, "RTL freeze"), and coverage runs in CI.
- The flow from synthesis to GDS at every level: scan swap and stitch with
  buffered scan ports, the partitions' clock trees split by estimated slew,
  the top's scripted H-tree routed on M6 and M7 with padded via stacks and
  held through both routes, global and detailed route with the register
  files' open edge strips blocked, a routed threshold-voltage ECO for
  setup, hold and port-register skew, fill and stream.
- Partition views written from the final databases, one corner a session,
  with the M5 supply pins split at the top's M8 pitch; the top is built only
  on them (a make dependency).
- Hand-off views of every level (`make handoff`): GDS, LEF, Liberty at three
  corners, netlist, SPEF and the SDC of each mode, each read back.
- Function: the top's bench, gate simulation on the final netlists of every
  level (workload with `reg_clk` at 10 ns), coverage and mutants pass in
  sign-off; each partition's own draw passes its mutant bar.
- In flat timing on `r33`: setup, hold and every port budget at both
  corners and in both modes, and the flop skew at FF (74.6 ps).
- Placed partition utilization within half a point of 53% (52.97% and
  53.26%), channels, hold-buffer area and SLVT share (`make check-targets`).

## What is open

Every item below is a row of `tb/pending` with its figure, cause and next
step.

- `cda_lane` in `r33`: hold at FF, -2.8 ps on 29 endpoints (the ECO stage
  adds no hold buffer on a routed database); four pins at 352 ps of slew on
  one net that runs from the register-file row's west half to gates east
  of the row; one routing marker (M3 spacing to `VDD`). The router's own
  markers gather at the north-east corner of the last register file, where
  every net between the cells east of the row and the rest of the lane
  turns. Next: fewer nets through that corner (global-route capacity or no
  cells east of the row), then hold buffers by a scripted ECO.
- `cda_top:levels`, which passes once the lane does; the top must then be
  built again on the lane's new views and signed off.
- Flop skew across the levels, 125.4 ps at SS against 100 ps (`r33`). The
  conditioner (86 ps) and the top (57 ps) now fit, but each lane's
  registers span 97 ps since the slow-net split. Next: delay stages on the
  lane's early branches after the split.
- Mutant survivor without a proof: in the lane's own draw,
  `det_exponent_sum < 0` stuck at 0 (`rtl/cda_lane_update.sv:846`). It is
  not equivalent: the lane's unit test `underflow` (`tests/lane/run.sh`)
  catches it at `fit_data`, but the top's bench cannot reach the clamp
  within its time bar, and the sign-off draw counts only that bench.
- Release 1.0 is not made: the lane does not sign off, and the release's
  figures must come from one `make signoff` from a clean checkout followed
  by `signoff run --release` on every level.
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
