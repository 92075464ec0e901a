# Neuquen-CDA

Neuquen-CDA is the charge-decay analyzer of an e-beam voltage-contrast image
computer. It takes four samples a cycle, fits a weighted two-parameter
least-squares line to the log of each contact's decaying signal over its 16
pulsed frames, classifies the fitted amplitude and decay rate, and returns one
64-bit record a contact. It is built in ASAP7 at 1.0625 GHz (SS corner) as a
top level, `cda_top`, with two hardened partitions, `cda_conditioner` (placed
once) and `cda_lane` (placed four times), around 36 SRAM macros.

![Placed lane](doc/images/lane_placed.png)

## Status

The design is carried through placement at every level at 941 ps. It is not
signed off: clock trees, routing, GDS and the full `signoff run` have not
been run yet. Figures below are from commit `COMMIT` and the runs named in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 941 ps | placed WNS 0 ps at every level (ideal clocks) | placement runs in `runs/` |
| Field of 2,048 contacts, interleaved pulses | at most 8,200 cycles | 8,192 cycles | bench `workload` |
| Field with aligned pulses | measured only | 9,643 cycles | bench `workload` |
| Macros | 36 | 36 (4 tables, 32 register files) | synthesis |
| Cells placed | about 125,000 | 229,148 (lane 48,790 x 4, conditioner 28,108, top 5,880) | placement |
| Partition utilization | 53% | lane 52.9%, conditioner 53.0% | placement |
| Top channels | at most 12 um | 10 um channels, 12 um south strip (by construction) | floorplan |
| SLVT share | at most 32% | lane 0.2%, conditioner 0%, top 0% | placement |
| Lane fit error against double precision | stated bound | 1.40 LSB intercept, 0.99 LSB slope | `model/lane_error.py` |
| Testbench | every run passes | 11 of 11 runs pass, 55 s in all (target 40 s) | `signoff run --only bench` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 25 of 30, 15 of 20 | `signoff run --only mutants` |
| Tap spread, flop skew, insertion delay, hold buffers, IR drop, power | see the specification | not run | |

## What is open

- Clock trees (partition trees and the top's H-tree), routing, GDS, partition
  views from routed databases, full sign-off in both modes, flat timing,
  power and IR drop have not been run.
- The testbench's runs take 55 s together, over the 40 s that keeps gate
  simulation and mutants quick.
- Five mutants survive (`tb/pending`), one more than the bar allows over
  all modules. Coverage has not been judged yet.
- The placed cell count is about 1.8 times the requirements' estimate,
  because a lane needs about 49,000 cells (see `doc/plan.rst`, "Sizes").
- The first field after reset or a fit clear gives records only for contacts
  with pulse frame 0 (`doc/design_review.rst`, S1).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and sizes
- `doc/interface.rst`: ports, formats, register map and ordering rules
- `doc/design_review.rst`: review findings and what covers each
- `doc/testplan.rst`: the testbench's runs
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The project needs the tools installed on the build machine: Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, Python 3 with
NumPy, GNU make, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7` (used in place), and the `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Test command

    make ci

runs what continuous integration runs (`.ci/run` calls it): the testbench
through `signoff run signoff/cda_top.toml --only lock,design,bench`, the
flow of `cda_lane` through global placement, `signoff run --early` on every
level, and the floorplan check.
