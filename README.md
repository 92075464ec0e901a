# Neuquen-CDA

Neuquen-CDA is the charge-decay analyzer of an e-beam voltage-contrast image
computer. It takes four samples a cycle, fits a weighted two-parameter
least-squares line to the log of each contact's decaying signal over its 16
pulsed frames, classifies the fitted amplitude and decay rate, and returns one
64-bit record a contact. It is built in ASAP7 at 1.0625 GHz (SS corner) as a
top level, `cda_top`, with two hardened partitions, `cda_conditioner` (placed
once) and `cda_lane` (placed four times), around 36 SRAM macros.

![Top level after routing (r37)](doc/images/top_final.png)

## Status: RTL mended after release 1.0, layout of the new RTL in progress

Release 1.0 is the design of commit `67b0e70`, signed off at every level in
run `r37`. After it, the RTL was changed to mend defects that gave wrong
records for legal input (`doc/design_review.rst`, rows R3, S1 and D1 to
D4):

- `cda_top` passes `CONTACTS_PER_LANE` to the conditioner and to every
  lane. At 512, the built value, no partition changes; at 256 and 1,024
  the partitions were built at 512 whatever the top's value.
- `COND_STATUS` bit 1 and `LANE_STATUS` bit 1 show that every accepted
  sample has left the conditioner and issued in its lane, and the
  specification's steps for a change of contacts wait for them before the
  fit clear (`doc/interface.rst`, "Fits"). Before, a sample still waiting in
  a lane could open a fit after the clear.
- The lane's update keeps the weighted means of time and value and the
  weighted sums of squares and products about them, in place of a
  covariance with a shared exponent (`doc/lane.rst`, "Update" and
  "Formats"). A fit is right whatever the order of its samples, after a
  clamped or a weighted index 0, with repeated times, and when its first
  weighted samples lie a few raster steps apart, which the earlier update
  saturated. Latency, repeat spacing and throughput are unchanged, and the
  lane's synthesized area falls from 6,985 to 5,524 um2.

The testbench, the unit benches and the model cover each defect with a
case that fails on the design before its mend (`doc/testplan.rst`).
`model/lane_error.py` holds the fit to its bound in time order, with a
repeated first weighted time or a shuffled order after a clamped index 0,
and with the first two weighted samples 1 to 16 raster steps apart
(`doc/lane.rst`, "Error bound").

The RTL is frozen at commit `bd46abb`, and runs `r40` and `r41`
(`runs/r40_lane_outline.rst`, `runs/r41_lane_density.rst`) lay it out. The
outlines are derived again from the placed areas at 53% (lane 130.032 x
115.830 um, conditioner 50.220 x 241.650 um, die 330.8 x 254.3 um), within
the specification's die-area goals of 18,600 and 99,600 um2.
`cda_conditioner` is built to GDS at its new outline (placed at 53.4%) and
signed off in `r40` (`SIGNOFF PASS`, 28 passed, setup +16.3 ps at SS, hold
+4.1 ps at FF, 0 DRC markers, figures recorded in `runs/signoff.csv`);
`r41` built it again from synthesis and its final stage gave the same
figures. The lane's detailed route of `r40` stopped at 162 violations:
its placement had packed the logic over the east end of the macro row.
In `r41` the lane places at a target density of 0.56 in place of 0.65
(placed at 53.2%), and its detailed route ends after 30 iterations with 2
markers on one clock net, setup -15.8 ps at SS and hold -3.0 ps at FF
(`slot_ready`), 8.33% hold buffers. The lane's routed ECO, route repair,
final stage and views, and the whole top, are not built on this route
yet. `cda_top` was built only to global route in `r40`, on lane views from
the placed lane, to try the new die: that run found and mended the
supply-pin split pitch and the bump feed points. The figures of this
paragraph come from commit `e078a84` and the stages named in the records.

Until every level is signed off, the table below is release 1.0's, and
release 1.0's figures stand for the lane and the top only as figures of
the earlier RTL.

### Release 1.0

Release 1.0 is the design of commit `67b0e70`. One `make signoff` from a
clean checkout of that commit, with an empty `build/`, is run `r37`
(`runs/r37_clean_build.rst`): it built every level to GDS, and
`signoff run` ends in `SIGNOFF PASS` for `cda_lane`, `cda_conditioner`
and `cda_top`, whose `levels` check takes both partitions' runs as
passed. Every own check of the run passes: the floorplan check, the scan
shift through every chain of every level on the final netlists (the top's
12 chains at its pins), the four-state reset check, targets, the trunk
and flat timing at both corners and in both modes. The release runs
(`signoff run --release`) on the same databases pass at every level:
`SIGNOFF PASS` for `cda_lane` and `cda_conditioner` (29 passed each) and
`cda_top` (30 passed), each `record` item equal to `runs/signoff.csv`.

Every figure below comes from `r37` unless its row names another run.
The commits after `67b0e70` change only documents and records (this
README, `doc/`, `runs/`), no input of any stage or check.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 941 ps | setup met at every level (lane +2.9 ps, conditioner +10.1 ps, top +18.0 ps); hold met at FF by the lane (+0.15 ps), the conditioner (+7.7 ps) and the top (+4.2 ps) | sign-off, r37 |
| Clock-pin slew at TT | at most 60 ps (sign-off) | lane 41.6 ps, conditioner 50.4 ps, top 27.4 ps | sign-off, r37 |
| Port-register skew | 5% of the period (47.05 ps, sign-off) | lane 22.2 ps, conditioner 26.7 ps, top 24.8 ps | sign-off, r37 |
| Field of 2,048 contacts, interleaved pulses | at most 8,200 cycles | 8,192 cycles | bench `workload`, r37 |
| Field with aligned pulses | measured only | 9,643 cycles | bench `workload`, r37 |
| Macros | 36 | 36 (4 tables, 32 register files) | synthesis |
| Cells placed | about 125,000 | 286,246 routed (lane 61,319 x 4, conditioner 32,832, top 8,138) | r37 |
| Die outline | 94,057 um2 | 349.1 x 269.5 um (1.30 to 1) | floorplan check, r37 |
| Partition utilization, placed | 53% within half a point | lane 52.97%, conditioner 53.26% (routed density 62.2% and 60.7%) | `make check-targets`, r37 |
| Top channels | at most 12 um | 11.92 um widest (south strip) | `make check-targets`, r37 |
| Tap arrival spread | 20 ps | 18.0 ps slow, 12.5 ps fast | `make check-targets`, r37 |
| Flop skew across the hierarchy | 100 ps | 83.3 ps slow, 68.3 ps fast | `make flat-timing`, r37 |
| Insertion delay | 600 ps | 490.8 ps slow, 315.6 ps fast | `make flat-timing`, r37 |
| Port budgets in flat timing | per port class | every class within its budget; conditioner inputs 32.5% of 35% | `make flat-timing`, r37 |
| Hold-buffer area | under 10% of cell area | lane 8.33%, conditioner 3.33%, top 4.39% | `make check-targets`, r37 |
| SLVT share | at most 32% | lane 1.45%, conditioner 0.44%, top 2.56% (by count) | `make check-targets`, r37 |
| Static IR drop | 2.5% per rail: 0.5% in each partition, 2.0% at the top | lane 0.29%, conditioner 0.27%, top 0.48% VDD, 0.58% VSS | sign-off, r37 |
| Power (SS, workload, `reg_clk` at 10 ns) | measured | lane 68.4 mW, conditioner 42.4 mW, top 319.3 mW with every partition's own run | sign-off, r37 |
| Top DRC and LVS | no marker, no short | no marker on the 189 of 945 windows that the deck ran on (109,419 markers in 18 rules that stock blocks break too are not judged); LVS traced to the pins with no short | sign-off, r37 |
| Lane fit error against double precision | 2 LSB intercept, 1.5 LSB slope | 1.01 LSB intercept, 0.97 LSB slope, the largest of the three tables (model of the RTL of `bd46abb`) | `model/lane_error.py` |
| Testbench | every run passes, under 40 s | 11 of 11 runs pass; RTL simulation 7.8 s | sign-off, r37 |
| Mutants (top draw) | 85% over all modules, 70% in control | 28 of 30, 17 of 20 | sign-off, r37 |
| Coverage | 90% of lines and branches | 99.8% of lines (879 of 881) and of branches (428 of 429) | sign-off, r37 |

## What is closed

- Sign-off of every level in one `make signoff` from a clean checkout
  (`r37`, commit `67b0e70`): `SIGNOFF PASS` for `cda_lane`,
  `cda_conditioner` and `cda_top` (setup, hold, clock slew, port skew,
  DRC on the windows run, LVS, routing, IR drop, power, bench, gate
  simulation, mutants, coverage and `levels`), with every own check
  passing, and the release runs (`--release`) of every level pass on the
  same databases. Earlier, level by level: lane and conditioner in `r35`,
  top in `r36`.
- `cda_conditioner` at the outline of `r40` (50.220 x 241.650 um), on the
  frozen RTL: `SIGNOFF PASS`, 28 passed, recorded
  (`runs/r40_lane_outline.rst`).
- Hand-off views of every level (`make handoff`, built by `make signoff`):
  GDS (the top's with the partitions and macros merged in), LEF, Liberty at
  the slow, typical and fast corners, netlist, SPEF for each corner and the
  SDC of each mode, each read back (`check-handoff: PASS` in `r37`). The
  partitions' views are the ones the top was built and signed off with.
- The lane's routing and DRC: its ECO route keeps the router's patches, the
  route repair stage (`flow/scripts/repair_route.tcl`) takes the router's
  steering blockages off, and the stream keeps the 3 nm wire tails that
  follow a path's first point (`flow/scripts/def_short_tails.py`, with a
  unit test in CI).
- The flop skew across the hierarchy: 83.3 ps at SS and 68.3 ps at FF in
  flat timing, from the partitions' ECO stage, which brings every
  register's clock within 30 ps of its partition's mean by
  threshold-voltage swaps of clock cells where the slacks allow.
- The top's clock tree: the scripted H-tree routed on M6 and M7 with padded
  via stacks and held through both routes (`make check-trunk`), each clock
  gate at its registers' median point, widely spread gates cloned, early
  gated branches given delay stages, and the top's registers delayed to
  the partitions' mean (2.2 ps from it at SS in `r37`).
- The specification, the review table, the model, the RTL and the testbench,
  with the mends above. The RTL is frozen again at them
  (`doc/plan.rst`, "RTL freeze"), and coverage runs in CI.
- The flow from synthesis to GDS at every level: scan swap and stitch with
  buffered scan ports, the partitions' clock trees split by estimated slew,
  global and detailed route with the register files' open edge strips
  blocked, a routed ECO that swaps threshold voltages for setup, hold,
  port-register skew and clock balance and, in the partitions, adds
  repeaters and hold buffers and routes only their nets, a route repair of
  the lane's last markers, fill and stream. Each stage runs only when the
  content of its inputs changed. The ECO stage times its netlist afresh
  before its summary, which in `r38`'s conditioner reads +5.7 ps as the
  final stage does.
- Partition views written from the final databases, one corner a session,
  from constraints without a driving cell, with the M5 supply pins split at
  the top's M8 pitch; the top is built only on them (a make dependency).
- Function: the top's bench, gate simulation on the final netlists of every
  level (workload with `reg_clk` at 10 ns), coverage and mutants pass in
  sign-off; each partition's own draw passes its mutant bar.
- Placed partition utilization within half a point of 53% (52.97% and
  53.26%), channels, hold-buffer area and SLVT share (`make check-targets`,
  release 1.0). At the outlines of `r40` the conditioner places at 53.4%
  and, at the placement density of `r41`, the lane at 53.2% (placement
  summaries; `make check-targets` needs the final top).

## What is open

- The RTL frozen at `bd46abb` is not signed off at the lane and the top
  yet; the figures of the table above are release 1.0's until the top
  signs off on it. The last finished and signed-off layout is release 1.0
  (commit `67b0e70`, run `r37`), whose RTL has the defects mended above.
  In `r41` the conditioner is final and the lane is routed in detail
  (2 router markers, setup -15.8 ps at SS, hold -3.0 ps at FF); the
  lane's ECO, route repair, final stage and views and the top are still
  to be built.
- The hold-buffer share counts the routed ECO's hold buffers
  (`eco_hold_buffer_<N>`) with those of `repair_timing` (`hold<N>`), and a
  buffer whose name no stage gives fails the check. Its figures in the
  table were taken with the earlier rule, which left out the lane's three
  ECO hold buffers. In `r40` the conditioner's final layout has 3.05%, and
  in `r41` the lane has 8.33% after detailed route; the final figures come
  with `make check-targets` on the signed-off layout.
- The lane's error bound covers the fits of `model/lane_error.py` whose
  weighted samples fall on at least three times (`doc/lane.rst`, "Error
  bound"). Rising signals whose later samples weigh far more than the
  first weighted one, and fits that repeat later times (more than 16
  weighted samples), were not measured.
- The lane's input registers sit behind the arrival clock gate, whose
  clock comes after the input delays' reference at FF (about 50 ps in
  `r40`) and before it at SS (about 20 ps), since the reference flop's
  gated branch slows more from FF to SS than the gate's buffer chain. The
  slot ports' paths therefore have little room at either corner: after
  global route in `r40`, hold -6.9 ps at FF on 12 registers and
  `slot_ready`, setup -3.4 ps at SS. At the placement of `r41` the lane's
  detailed route leaves the registers behind the gate at +1.2 ps of hold
  at FF and `slot_ready` at -3.0 ps. The routed ECO swaps the gate's feed
  buffers to RVT and its tree to SLVT where that helps; it has not yet
  finished on a routed lane.
- The detailed route's rounds of routing the nets around the router's
  violations again keep the last round's wires, which can be worse than the
  first route's (`r38`'s lane: 18, then 42, then 52 violations). The lane
  now runs none (`DRT_ROUNDS_cda_lane` in the `Makefile`), and the
  conditioner keeps two.
- A build is not repeatable byte for byte: the `optimize_mirroring` call
  in the placement and tree stages flips a few cells either way between
  runs on the same inputs. In `r37` the conditioner's placement differed
  from `r35`'s in three mirrored cells and every later stage with it
  (setup +10.1 ps against +11.2 ps, clock slew 50.4 ps against 40.6 ps),
  and the top, built on its views and with its own tree stage's flips,
  differs from `r36`'s (772 hold buffers against 1,268). The lane's
  stages gave `r35`'s layout exactly. The cause of the
  flip was not found: the command alone repeats on one input. The stage
  markers keep a stage from running again while its inputs stand.
- Mutant survivor without a proof: in the lane's own draw, bit 5 of the
  value stuck at 1 in the zero flag of the rounding of `h`
  (`rtl/cda_lane_round.sv:27`). It changes the stored `h` only when the
  sum is exactly 0, and no bench case shows it at a port
  (`doc/testplan.rst`, "Mutants").
- The SRAM macros have typical views only, so every figure on a path
  through a macro, the partitions' timing models and the power figures
  are estimates.
- The placed size is about 2.3 times the requirements' 125,000 cells,
  because a lane needs about 61,000 cells once routed (`doc/plan.rst`,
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
- `flow/retired/`: ECO settings of earlier layouts, which the build does not
  read. `cda_lane_reroute_nets.tcl` is the lane's list of nets routed again
  in the ECO stage of release 1.0 (`r33` to `r37`); it names nets of that
  netlist and runs at commit `938d465`, whose `flow/scripts/eco.tcl` holds it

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
(`scripts/signoff.sh`). It takes about eight hours on 15 cores (`r37`,
in two parts: 4.5 hours to the lane's detailed route, then 3.7 hours): the two
partitions are built side by side, their sign-off runs go on while the top
is built, and the top's run goes on beside the own checks. A call that was
stopped goes on from the last finished stage, since each stage runs only
when its inputs' content changed. `SIGNOFF_FLAGS=--record` passes
`--record` to each sign-off run.

    make handoff

writes the GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and the
SDC of each mode of every level from its final database into
`build/handoff/LEVEL/` and reads each view back.
