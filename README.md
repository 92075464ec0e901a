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

Every level is routed to GDS at 941 ps and signs off: `signoff run` ends
in `SIGNOFF PASS` for `cda_lane` and `cda_conditioner` in run `r35` and for
`cda_top` in run `r36`, whose `levels` check takes both partitions' runs
as passed. Each level's release run (`signoff run --release`) passes on the
same database: the lane in `r35`, the conditioner and the top in `r36`.
Release 1.0 is not made: its figures must come
from one `make signoff` from a clean checkout. That run (`r37`, on commit
`67b0e70`) is under way in parts, since it takes longer than a working
session: its first part built the conditioner, which a sign-off run
outside the make run passes, and the lane through detailed route (see
"What is open" and `runs/r37_clean_build.rst`).

- `cda_top` signs off in `r36` (`runs/r36_top_signoff.rst`): routed again
  from its tree on the partitions' `r35` views, with the figures of `r35`;
  setup +24.0 ps at SS, hold +3.8 ps at FF, power 319.4 mW with every
  partition counted.
- `cda_lane` signs off in `r35` (`runs/r35_route_repair.rst`): its ECO
  stage keeps the router's patches, and a route repair stage takes the
  router's steering blockages off the routed database and checks the
  routing rules again where the ECO's route left markers.
- `cda_conditioner` signs off in `r35` on its `r34` database (its ECO,
  final database and views came out byte for byte the same) with the
  stream written again from the same DEF.
- Flat timing across the levels passes at both corners and in both modes:
  the flop skew is 85.7 ps at SS against 100 ps.
- Each `make` call now runs only the stages whose inputs changed (stage
  markers, `r36`).

What stays open is listed in `tb/pending` and below. The RTL is frozen.

Figures below name their run. `r36` (the flow of commit `e418cc6`, with the
build's stage markers of commits `78f8bfc` and `f72d805`, which change no
result) routed the top again from its tree; its timing, clock and check
figures equal `r35`'s and `r34`'s, which rows name where those runs
measured them. `r35` changed only the lane's routing patches, steering
blockages and stream (the scripts of commits `014a49f`, `c31326d` and
`f424546` on `r33`'s placement, trees and main routes). This README's
commit records them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 941 ps | setup met at every level (lane +2.9 ps, conditioner +11.2 ps, top +24.0 ps); hold met at FF by the lane (+0.15 ps), the conditioner (+7.1 ps) and the top (+3.8 ps) | sign-off: lane and conditioner r35, top r36 |
| Clock-pin slew at TT | at most 60 ps (sign-off) | lane 41.6 ps, conditioner 40.6 ps, top 29.5 ps | sign-off: lane and conditioner r35, top r36 |
| Port-register skew | 5% of the period (47.05 ps, sign-off) | conditioner 23.4 ps, lane 22.2 ps, top 30.1 ps | sign-off: lane and conditioner r35, top r36 |
| Field of 2,048 contacts, interleaved pulses | at most 8,200 cycles | 8,192 cycles | bench `workload` |
| Field with aligned pulses | measured only | 9,643 cycles | bench `workload` |
| Macros | 36 | 36 (4 tables, 32 register files) | synthesis |
| Cells placed | about 125,000 | 286,649 routed (lane 61,319 x 4, conditioner 32,798, top 8,575) | r34 |
| Die outline | 94,057 um2 | 349.1 x 269.5 um (1.30 to 1) | floorplan |
| Partition utilization, placed | 53% within half a point | lane 52.97%, conditioner 53.26% (routed density 62.2% and 60.6%) | `make check-targets`, r34 |
| Top channels | at most 12 um | 11.92 um widest (south strip) | `make check-targets`, r34 |
| Tap arrival spread | 20 ps | 14.0 ps slow, 9.3 ps fast | `make check-targets`, r34 and r36 |
| Flop skew across the hierarchy | 100 ps | 85.7 ps slow, 64.4 ps fast | `make flat-timing`, r34 and r36 |
| Insertion delay | 600 ps | 491.8 ps slow, 316.1 ps fast | `make flat-timing`, r34 and r36 |
| Port budgets in flat timing | per port class | every class within its budget; conditioner inputs 33.3% of 35% | `make flat-timing`, r34 and r36 |
| Hold-buffer area | under 10% of cell area | lane 8.33%, conditioner 3.33%, top 7.04% | `make check-targets`, r34 |
| SLVT share | at most 32% | lane 1.45%, conditioner 0.38%, top 1.87% (by count) | `make check-targets`, r34 |
| Static IR drop | 2.5% per rail: 0.5% in each partition, 2.0% at the top | lane 0.29%, conditioner 0.27%, top 0.44% VDD, 0.48% VSS | sign-off: lane and conditioner r35, top r36 |
| Power (SS, workload, `reg_clk` at 10 ns) | measured | lane 68.4 mW, conditioner 42.4 mW, top 319.4 mW with every partition's own run (r35's 276.9 mW left the conditioner out) | sign-off: lane and conditioner r35, top r36 |
| Top DRC and LVS | no marker, no short | no marker on the 189 of 945 windows that the deck ran on (109,439 markers in 18 rules that stock blocks break too are not judged); LVS traced to the pins with no short | sign-off, r36 |
| Lane fit error against double precision | stated bound | 1.40 LSB intercept, 0.99 LSB slope | `model/lane_error.py` |
| Testbench | every run passes, under 40 s | 11 of 11 runs pass | sign-off, r36 |
| Mutants (top draw) | 85% over all modules, 70% in control | 28 of 30, 17 of 20 | sign-off, r36 |
| Coverage | 90% of lines and branches | 99.8% of lines (4 of 4 items) | sign-off, r36 |

## What is closed

- Sign-off of every level: `cda_lane` and `cda_conditioner` end in
  `SIGNOFF PASS` in `r35` and `cda_top` in `r36`: setup +24.0 ps at SS,
  hold +3.8 ps at FF, clock slew 29.5 ps at TT, port skew 30.1 ps, DRC on
  the windows run, LVS, routing, IR drop 0.48%, power, bench, gate
  simulation, mutants, coverage and `levels`. The release runs pass on every level
  (lane `r35`, conditioner and top `r36`).
- The lane's routing and DRC: its ECO route keeps the router's patches, the
  route repair stage (`flow/scripts/repair_route.tcl`) takes the router's
  steering blockages off, and the stream keeps the 3 nm wire tails that
  follow a path's first point (`flow/scripts/def_short_tails.py`, with a
  unit test in CI).
- The lane's timing and electrical checks in sign-off: hold at FF
  (+0.15 ps), setup at SS (+2.9 ps), signal slew (worst 237 ps), clock
  slew 41.6 ps at TT, port skew 22.2 ps, IR drop 0.29%, power 68.4 mW.
- The flop skew across the hierarchy: 85.7 ps at SS and 64.4 ps at FF in
  flat timing of `r34`, from the partitions' ECO stage, which brings every
  register's clock within 30 ps of its partition's mean by threshold-voltage
  swaps of clock cells where the slacks allow.
- Every own check: on the `r36` top with the `r35` partitions flat timing
  (setup, hold, flop skew, insertion delay and every port budget at both
  corners and in both modes), targets, the trunk and the scan shift through
  the top's 12 chains at its pins; on `r35` the lane's two chains; on
  `r34`, whose placed databases and RTL `r35` and `r36` did not change, the
  floorplan check, the conditioner's scan shift and the four-state reset
  check.
- The top's clock tree: each clock gate stands at its registers' median
  point through the tree builder, widely spread gates are cloned, early
  gated branches get delay stages, the top's registers are delayed to the
  partitions' mean on fresh wire estimates (406.2 to 464.4 ps at SS in
  `r34`), and the trunk is planned the same way in every stage.
- The specification, the review table, the model, the RTL and the testbench.
  The RTL is frozen (`doc/plan.rst`, "RTL freeze"), and coverage runs in CI.
- The flow from synthesis to GDS at every level: scan swap and stitch with
  buffered scan ports, the partitions' clock trees split by estimated slew,
  the top's scripted H-tree routed on M6 and M7 with padded via stacks and
  held through both routes, global and detailed route with the register
  files' open edge strips blocked, a routed ECO that swaps threshold
  voltages for setup, hold, port-register skew and clock balance and, in
  the partitions, adds repeaters and hold buffers and routes only their
  nets, a route repair of the lane's last markers, fill and stream.
- Partition views written from the final databases, one corner a session,
  with the M5 supply pins split at the top's M8 pitch; the top is built only
  on them (a make dependency).
- Hand-off views of every level (`make handoff`): GDS, LEF, Liberty at three
  corners, netlist, SPEF and the SDC of each mode, each read back
  (`check-handoff: PASS` on the `r36` top and `r35` partitions).
- Function: the top's bench, gate simulation on the final netlists of every
  level (workload with `reg_clk` at 10 ns), coverage and mutants pass in
  sign-off; each partition's own draw passes its mutant bar.
- Placed partition utilization within half a point of 53% (52.97% and
  53.26%), channels, hold-buffer area and SLVT share (`make check-targets`).

## What is open

- Release 1.0 is not made. Its figures must come from one `make signoff`
  from a clean checkout. That run, `r37` on commit `67b0e70`, takes about
  ten hours (the lane's global route, detailed route and ECO stages take
  41, 211 and 100 minutes), longer than a working session, so it goes on
  in parts with the same command on the same clone. Its first part
  rebuilt the lane's stages through global route with the same results as
  `r35` and a conditioner that differs from `r35` in three mirrored cells
  and all that followed (setup +10.1 ps, hold +7.7 ps, no router marker;
  a sign-off run on it outside the make run passes). Until it ends, every
  level's sign-off and release runs are those made on the databases that
  the stages left, level by level (`r35`, `r36`).
- The lane's input registers hold setup (+2.9 ps at SS) and hold (+0.15 ps
  at FF) with no margin: a hold buffer of the ECO stage cost 27 ps of setup
  at `u_input.arrival[27]`, whose 30 ps reserve is too small there.
- The tree stages of the top and the conditioner do not give the same
  database in every run on the same inputs: their `optimize_mirroring`
  call flips a few cells either way (the top's clock buffers
  `clock_split_32`, `_38` and `_42`, 0.1 to 0.2 ps of clock latency; the
  conditioner's hold buffer `hold3878`; `runs/r36_top_signoff.rst`). A
  clean build need not give the signed-off databases byte for byte. The
  top's stage without the call gave the same database twice; the fix is
  not made, since it needs both levels routed and signed off again. The
  stage markers (`r36`) keep a stage from running again while its inputs
  stand.
- Mutant survivor without a proof: in the lane's own draw,
  `det_exponent_sum < 0` stuck at 0 (`rtl/cda_lane_update.sv:846`). It is
  not equivalent: the lane's unit test `underflow` (`tests/lane/run.sh`)
  catches it at `fit_data`, but the top's bench cannot reach the clamp
  within its time bar, and the sign-off draw counts only that bench.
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
(`scripts/signoff.sh`). It takes about ten hours on 15 cores: the two
partitions are built side by side, their sign-off runs go on while the top
is built, and the top's run goes on beside the own checks. A call that was
stopped goes on from the last finished stage, since each stage runs only
when its inputs' content changed. `SIGNOFF_FLAGS=--record` passes
`--record` to each sign-off run.

    make handoff

writes the GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and the
SDC of each mode of every level from its final database into
`build/handoff/LEVEL/` and reads each view back.
