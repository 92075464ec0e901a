Neuquen-CDA integration notes
=============================

Neuquen-CDA is hardened as one block, ``cda_top``, that you place once for
each beamlet column group of the image computer. It contains one
``cda_conditioner`` and four ``cda_lane`` partitions, each a hard macro with
its own abstract, and 36 SRAM macros inside the partitions. The block runs
at 941 ps at the slow corner (SS, 0.63 V, 100 C). What you see at its ports
and registers is specified in :doc:`interface`. This guide gives what you
need to place, route, time and test it.

This guide describes release 1.0, the design of commit ``67b0e70``. Its
figures come from run r37, one ``make signoff`` from a clean checkout of
that commit, in which every level ends in ``SIGNOFF PASS`` (the top's
``levels`` check takes both partitions' runs as passed) and every own check
passes. What is not signed off is listed at the end
(`What is not signed off`_).

Hand-off views
--------------

``make handoff`` writes every level's views from its final database into
``build/handoff/LEVEL/`` and reads each one back. The partitions' abstracts
and timing models are copies of the files that the top's stages and its
sign-off read, and make rebuilds the top whenever one of them changes. In
r37 the top was built on the views of both partitions' final databases of
the same run and signed off with their streams merged in, and
``make signoff`` wrote every view under ``build/handoff`` from those
databases.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Stream of the level. The top's stream holds the partitions' own
       layouts in place of their abstracts.
   * - ``LEVEL.lef``
     - Abstract, with every layer that the level uses blocked over its
       outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models at the SS, TT and FF corners, each written in its own
       session on the extracted wires and the built clock tree, with no
       driving cell on the ports
   * - ``LEVEL.v``
     - Final netlist, without fill and tap cells. The top's netlist
       instantiates the partitions by their module names.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics of the final layout
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode, written out by OpenSTA against the built
       tree, so that they need none of the flow's procedures

The kit has one set of extraction rules, so one extraction serves every
corner and the three SPEF files of a level are the same. The budgets in the
SDC files count from a register clock pin inside the level
(``-reference_pin``), the one nearest the mean arrival of its clock.

``make check-handoff`` repeats the read-back alone: it links each netlist
with its parasitics and both constraint files, requires the abstract and
every timing model to carry exactly the netlist's signal ports, and opens
the stream in KLayout, whose outline must match the abstract. A view that is
missing, empty or gives a reader warning fails the check.

Outline and placement
---------------------

The block is a 349.056 x 269.460 um rectangle (1.30 to 1) with its long side
south, towards the stream hub. Its own logic and clock tree stand only in
the channels between the partitions, which are at most 12 um wide, and in a
strip along the south edge. Routing uses M1 to M7 at the top and M1 to M5
inside the partitions, and power uses M8 and M9. The top's abstract blocks
M1 to M9 from the origin to (348.840, 269.213) um, which is the outline less
0.2 um along the north and east edges, so you route nothing across the
block.

.. include:: integration_tables.rst
   :start-after: .. _integration-placements:
   :end-before: .. _integration-south-pins:

Pins
----

The samples and the results share the south edge with the clock and the
core reset, in the hub's pin order, which is fixed. Every south pin is on
M7. The register port and the scan pins are on the west edge, on M6. No pin
is on the north or east edge. The tables below are read from the final
database.

.. include:: integration_tables.rst
   :start-after: .. _integration-south-pins:
   :end-before: .. _integration-west-pins:

.. include:: integration_tables.rst
   :start-after: .. _integration-west-pins:
   :end-before: .. _integration-abstracts:

Each input is timed with a ``BUFx4_ASAP7_75t_L`` driving it and each output
with 5 fF of load. The port budgets are those of the specification: 400 ps
of input delay on ``sample_*`` and ``result_ready``, 470 ps of output delay
on ``result_*`` and ``sample_ready``, 5 ns each way on ``reg_*``, and half
the period of the port's clock on the scan pins.

Clock
-----

``clk`` enters on the south edge at the die's vertical centre line. A
scripted H-tree carries it from a root buffer beside the pin along the south
strip on M6, up the two channels beside the conditioner on M7, and along the
channel between the lane rows on M6 to a tap buffer beside the clock pin of
each of the five partitions. A dummy tap balances the east arm against the
conditioner's tap on the west. The trunk nets use a routing rule of twice
the minimum width and spacing on M6 and M7. The top's own registers hang on
a sixth branch beside the root, which is delayed until they arrive with the
partitions' mean, and below it on a tree that the flow's clock tree builder
made. In that tree each clock gate stands at its registers' median point; a
gate whose registers spread over more than 80 um has a clone for the far
cluster (the merger's output gate and the sample buffer's two gates in r32),
and a gated branch that the builder left early has delay stages ahead of its
gate. ``reg_clk`` enters on the west edge and has a tree of its own.

.. include:: integration_tables.rst
   :start-after: .. _integration-tree:
   :end-before: .. _integration-straps:

The figures below are counted from the ``clk`` pin, with a
``BUFx4_ASAP7_75t_L`` driving it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - r37, slow corner
     - r37, fast corner
   * - Tap arrival spread over the five partitions
     - 20 ps
     - 18.0 ps
     - 12.5 ps
   * - Flop skew across the hierarchy
     - 100 ps
     - 83.3 ps
     - 68.3 ps
   * - Insertion delay, ``clk`` pin to the latest flop
     - 600 ps
     - 490.8 ps
     - 315.6 ps

The tap spread comes from the top's final stage and the other two from flat
timing of every level on extracted parasitics (``make flat-timing``). At the
slow corner the top's registers arrive within 407.5 to 468.2 ps, the
conditioner's within 408.6 to 467.5 ps and each lane's within 59.5 ps
(lane 1 from 413.8 ps, lane 0 up to 490.8 ps). The partitions' ECO stage
brings every register's clock within 30 ps of its partition's mean by
threshold-voltage swaps of clock cells, where the slacks allow (each lane
spanned 97 ps before, r34).

Power
-----

The supply pins of the block are its M9 straps, where the bumps land. The M8
straps run across the whole die and join the partitions' M5 supply pins and
the channels' M5 straps through via stacks.

.. include:: integration_tables.rst
   :start-after: .. _integration-straps:
   :end-before: .. _integration-chains:

The sign-off configuration of the top places the bumps in rows 40 um
apart from y = 14.73 um, with ``VSS`` at x = 10.216 um and ``VDD`` at
x = 30.216 um and every 40 um after, each pad inside the die: on the die of
330.804 x 254.340 um that is six rows of 8 bumps a rail, 48 a rail, so each
rail's bumps are 40 um apart both ways. The M9 straps are 2.0 um wide,
VDD and VSS alternating 1.0 um apart, and each rail's straps repeat every
6 um. Each bump lands on a 12 um square pad, which feeds the M9 straps of
its rail that lie under it at points 1.6 um apart over the pad's height
(``flow/scripts/bump_sources.tcl`` writes the points from the top's grid).

Each partition's supply pins are its M5 straps, which run its full height.
Its abstract gives each strap as abutting rectangles 6.291 um long, one for
each M8 strap of its net at the top, with boundaries in the 1.0 um gap of
each M8 pair (``flow/scripts/segment_supply_pins.tcl``). The metal is one
strap; the segments tell a drop solver that the current enters along the
strap's height, as it does from the partition's rails, and not at its
midpoint. A top that moves the partitions or changes the M8 pitch must
write the abstracts again with its pitch: the top's grid script stops on a
boundary that falls under an M8 strap of its net.

The specification's 2.5% static IR drop on each rail is shared between the
levels, because their drops add on a path from a bump to a cell inside a
partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop (r37)
   * - ``cda_top`` (bumps to the partitions' supply pins)
     - 2.0%
     - 0.48% on VDD (3.0 mV), 0.58% on VSS (3.6 mV)
   * - ``cda_lane``
     - 0.5%
     - 0.29%
   * - ``cda_conditioner``
     - 0.5%
     - 0.27%

The partitions' figures come from their own sign-off runs, which take each
partition's power from the testbench's sustained workload at the slow
corner (68.4 mW a lane, 42.4 mW for the conditioner). The top's drop was
judged at 319.3 mW on the same workload with ``reg_clk`` at 10 ns (3.2 mW
of the top's own cells and each partition's own figure), with the
partitions' supply pins given in segments (above).

Partitions
----------

Each partition is placed from its abstract and timed from its timing
models. Its pins face its neighbours: a lane's data pins are on its own east
edge, towards the conditioner, and its clock pin is at the middle of its
north edge. The conditioner has slot pins on both long edges and its sample
pins on the south edge.

.. include:: integration_tables.rst
   :start-after: .. _integration-abstracts:
   :end-before: .. _integration-tree:

A partition's ports are budgeted as the share of the 941 ps period that the
partition may spend inside. The SDC of each partition gives the rest as port
delay, counted from its own register nearest its clock's mean arrival,
with a minimum delay of 0 on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports of ``cda_lane``
     - Ports of ``cda_conditioner``
     - Port delay (max)
     - Share inside
   * - Conditioner to lane
     - ``slot_*`` in, ``slot_ready`` out
     - ``slot*_*`` out, ``slot*_ready`` in
     - 75% (705.75 ps)
     - 25% (235 ps)
   * - To and from top flops
     - ``fit_ready``, ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``rst_n`` in, ``fit_valid``, ``fit_data``,
       ``cfg_ack``, ``cfg_rdata`` out
     - ``sample_valid``, ``sample_data``, ``cfg_*``, ``rst_n`` in,
       ``sample_ready``, ``cfg_ack``, ``cfg_rdata`` out
     - 65% (611.65 ps)
     - 35% (329 ps)
   * - Scan
     - ``scan_enable``, ``scan_in`` in, ``scan_out`` out
     - the same
     - 50% (470.5 ps)
     - 50%

Hold between neighbours (conditioner to lanes, lanes to the merger) is
closed in two parts. Each partition closes hold at its own ports against a
minimum port delay of 0, counted from its own mean clock arrival, so data
that leaves a neighbour right after that neighbour's clock edge is safe
inside the partition. What remains is the skew between the two partitions'
taps and the top's wire between them, which the top repairs at its clock
tree and global route stages with a 10 ps margin over the partitions' timing
models at both corners. Flat timing of every level on extracted parasitics,
with 5% on-chip variation, then checks every boundary path. Flat timing of
r37 passes hold at both corners and in both modes, with +10.9 ps
at the slow corner (inside the merger's lane 1 FIFO) and +4.2 ps at the fast
corner (the register port's ``reg_wdata[4]`` input) in function mode; the
paths across the partition boundaries are among those with at least that
slack.

Resets and the register port
----------------------------

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and synchronized
inside, each in its own domain. Hold ``rst_n`` low for at least 8 cycles of
``clk`` and ``reg_rst_n`` for at least 4 cycles of ``reg_clk``, with both
clocks running, and apply both at power-up. The register port is a
request and acknowledge port on ``reg_clk`` (100 MHz, asynchronous to
``clk``) with a 16-bit address and 32-bit data. Its protocol, the register
map and what each reset does to a transfer in flight are given in
:doc:`interface`.

Scan
----

Every flop is a scan flop on one of 12 chains, and every clock gate is
transparent while ``scan_enable`` is high. Shift both clocks at 10 ns with
``scan_enable`` high. Each partition has two chains of its own, which the
top wires straight to its pins, and the top has one chain for each clock.
The scan flops have only an inverted output, so a chain with an odd number
of flops inverts, as the table shows. ``scripts/scan_shift.sh`` shifts a
random pattern through every chain at the top's pins on the final netlists
and checks what leaves.

.. include:: integration_tables.rst
   :start-after: .. _integration-chains:

What rests on estimates
-----------------------

The SRAM macros (``fakeram_256x64`` and ``fakeregfile_128x64``) have a
typical Liberty view only, which the flow and sign-off use at every corner
with 10% on-chip variation in place of 5%. Every timing figure on a path
through a macro, the partitions' timing models and the power figures
therefore rest on estimates. Timing at the top rests on the partitions'
timing models, and flat timing on extracted parasitics of every level is
the check across the boundaries.

What is not signed off
----------------------

Every level signs off in run r37: the lane (setup +2.9 ps at SS, hold
+0.15 ps at FF, clock slew 41.6 ps at the typical corner, port skew
22.2 ps), the conditioner (setup +10.1 ps, hold +7.7 ps, clock slew
50.4 ps, port skew 26.7 ps) and the top (setup +18.0 ps, hold +4.2 ps,
clock slew 27.4 ps, port skew 24.8 ps). The items that you see at
integration are these:

* the lane's input registers hold setup and hold with under 3 ps of
  margin at their worst corners
* the top's DRC is judged on the windows that the sign-off deck ran on
  (189 of 945), with the markers of 18 rules that stock blocks break too
  left out
* a build of the same commit need not give the same databases byte for
  byte: the placer's cell mirroring flips a few cells between runs

Each item, its figure and its cause are listed in the README, which gives
the state of every target.
