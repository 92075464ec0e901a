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
both modes. The design is **not signed off**: all three levels end in
`SIGNOFF FAIL`. Their failing items are listed in `tb/pending`, with their
figures and causes. The RTL is frozen. Figures below are from the
layouts built by commit `5bbf235` in runs `r13` (partitions) and `r24`
(top and sign-off) of `runs/`, unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 941 ps | lane +5.0 ps, conditioner +15.7 ps setup; top -0.9 ps setup, -3.1 ps hold at FF | sign-off, r24 |
| Field of 2,048 contacts, interleaved pulses | at most 8,200 cycles | 8,192 cycles | bench `workload` |
| Field with aligned pulses | measured only | 9,643 cycles | bench `workload` |
| Macros | 36 | 36 (4 tables, 32 register files) | synthesis |
| Cells placed | about 125,000 | 276,530 routed (lane 58,030 x 4, conditioner 36,167, top 8,243) | r13, r24 |
| Die outline at 53% partition utilization | near 1.3 to 1 | 349.1 x 269.5 um (1.30 to 1) | floorplan |
| Partition utilization | 53% | 52.9% and 53.1% as floorplanned; 54.7% and 57.9% of the free core after routing (`make check-targets`) | r13 |
| Top channels | at most 12 um | 11.92 um widest (south strip) | `make check-targets` |
| Tap arrival spread | 20 ps | 29.2 ps slow, 24.4 ps fast | `make check-targets` |
| Flop skew across the hierarchy | 100 ps | 119.1 ps slow, 93.0 ps fast | `make flat-timing` |
| Insertion delay | 600 ps | 489.2 ps | `make flat-timing` |
| Hold-buffer area | under 10% of cell area | lane 5.66%, conditioner 9.08%, top 6.80% | r13, r24 |
| SLVT share | at most 32% | lane 1.3%, conditioner 0.4%, top 1.3% | r13, r24 |
| Static IR drop | 2.5% per rail: 0.5% in each partition, 2.0% at the top | lane 0.32%, conditioner 0.32%; top 9.11% (VDD) and 10.79% (VSS) | sign-off; top in r25 |
| Power (SS, workload) | measured | lane 69.9 mW, conditioner 42.1 mW, top 324.6 mW with the partitions | sign-off; top in r25 |
| Lane fit error against double precision | stated bound | 1.40 LSB intercept, 0.99 LSB slope | `model/lane_error.py` |
| Testbench | every run passes, under 40 s | 11 of 11 runs pass, 5.9 s in all | `signoff run --only bench` |
| Mutants (top draw) | 85% over all modules, 70% in control | 28 of 30, 17 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.8% and 99.8% | `signoff run --only coverage` |

## What is closed

- The specification, the review table, the model, the RTL and the testbench.
  The RTL is frozen (`doc/plan.rst`, "RTL freeze"), and coverage runs in CI.
- The flow from synthesis to GDS at every level: scan swap and stitch, the
  partitions' clock trees, the top's scripted H-tree, global and detailed
  route, a threshold-voltage ECO on the routed partitions, fill and stream.
- Partition views written from the final databases, one corner a session.
- Hand-off views of every level (`make handoff`): GDS, LEF, Liberty at three
  corners, netlist, SPEF and the SDC of each mode, each read back.
- Scan shift through all 12 chains at the top's pins on the final netlists of
  every level, and through each partition's two on its own netlist.
- At every level, sign-off passes placement, grid, design, crossings,
  equivalence, RTL match, parasitics, corners, constraints, SDC, exceptions
  and LVS. The top also passes the bench, gate simulation, coverage and
  mutants. The partitions' own mutant draws, over the bench's eleven runs,
  catch 28 of 30 and 18 of 20 (lane) and 29 of 30 and 20 of 20
  (conditioner) in `signoff run --only lock,design,bench,mutants`. DRC, slack, power
  and IR drop pass on both partitions, and
  routing on the conditioner and the top.

## What is open

- Slew: 105 pins in the lane and 4 in the conditioner are over 320 ps after
  detailed route. The routed ECO that would mend them stopped on router
  error DRT-1231 (`runs/r13_partitions_to_gds.rst`). A global route with a
  20% margin and a second slew pass removed every miss at global route, but
  its detailed route was not finished (`runs/r15_global_route_slew_margin.rst`),
  so that change is not in the flow yet.
- `scan_out[0]` of each partition has no port buffer, and the lane has one
  short on M4 beside a register file.
- Clock slew at TT (one lane pin at 64.3 ps, 35 conditioner pins up to
  122.6 ps, against 60 ps), and the conditioner's port skew (53.7 ps against
  47.05 ps).
- The top: the west channel's trunk leaves M7 for 62 um (`make check-trunk`),
  so the taps spread 29.2 ps and flop skew across the levels is 119.1 ps.
  Setup misses by 0.9 ps at one endpoint and the conditioner's `scan_out[1]`
  path to its port misses by 53.7 ps. Hold misses by 3.1 ps at the fast
  corner.
- Top DRC: 2,441 markers of the M6 maximum width at the via stacks from the
  channels' M5 straps to M8, and 18 markers on M6 and M7 where the trunk's
  double-width rule gives an even multiple of the minimum width.
- Top IR drop: 9.11% on VDD and 10.79% on VSS against 2.0%, worst at the
  partitions' supply nodes, at 324.6 mW on the workload with `reg_clk` at
  10 ns (`runs/r25_power_workload_reg_clk.rst`). The top grid has not yet
  been analysed for that load.
- Flat timing: the function-mode scan paths at the top's ports miss setup
  by up to 84.2 ps, and the conditioner's configuration inputs spend 36.7%
  of the period inside it, against 35%.
- Partition utilization, read as the final cell area over the free core, is
  above 53%, because the clock tree, hold buffers and repair add area after
  the floorplan sizes each outline.
- The placed size is about 2.2 times the requirements' 125,000 cells,
  because a lane needs about 58,000 cells once routed (`doc/plan.rst`,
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
