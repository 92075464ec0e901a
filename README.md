# Neuquen-CDA

Neuquen-CDA is the charge-decay analyzer of an e-beam voltage-contrast image
computer. It takes four samples a cycle, fits a weighted two-parameter
least-squares line to the log of each contact's decaying signal over its 16
pulsed frames, classifies the fitted amplitude and decay rate, and returns one
64-bit record a contact. It is built in ASAP7 at 1.0625 GHz (SS corner) as a
top level, `cda_top`, with two hardened partitions, `cda_conditioner` (placed
once) and `cda_lane` (placed four times), around 36 SRAM macros.

STATUS_PLACEHOLDER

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
