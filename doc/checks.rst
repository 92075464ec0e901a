Target checks
-------------

The sign-off command judges each level on its own. It measures the static
IR drop of every rail against the limits files (0.5% of the supply in each
partition and 2.0% at the top, which add up to the specification's 2.5% per
rail, because a partition's drop comes on top of the top's), and each
level's slack, clocks and port delays. It does not time the levels
together, and it does not measure the targets in the table below. The
project's own scripts measure them. Each script prints its figure and its
bound on a line of its own and exits with an error when a figure misses its
bound. A missing database, netlist, parasitics file, library or constraint
file, a report that lacks the section that is read, and a line that cannot
be parsed also fail the check.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Script
     - Measured on
   * - Partition utilization
     - 53% +- 0.5
     - ``scripts/targets.tcl``
     - ``4_place.odb`` of each partition
   * - Top channel width
     - at most 12 um
     - ``scripts/targets.tcl``
     - ``6_final.odb`` of the top
   * - Tap arrival spread
     - at most 20 ps
     - ``scripts/targets.tcl``
     - the top's ``6_final.odb`` and ``6_final.spef``, slow and fast corners
   * - Hold-buffer area
     - under 10% of the cell area
     - ``scripts/targets.tcl``
     - ``6_final.odb`` of every level
   * - SLVT share
     - at most 32% of the cells
     - ``scripts/targets.tcl``
     - ``6_final.odb`` of every level
   * - Flop skew across the hierarchy
     - at most 100 ps
     - ``scripts/flat_timing.tcl``
     - every level's ``6_final.v`` and ``6_final.spef``, flat, slow and fast
   * - Insertion delay
     - at most 600 ps
     - ``scripts/flat_timing.tcl``
     - as above
   * - Setup and hold across the hierarchy
     - no negative slack
     - ``scripts/flat_timing.tcl``
     - as above, in ``func`` and ``shift``
   * - Partition port budgets
     - see `Port budgets in flat timing`_
     - ``scripts/flat_timing.tcl``
     - as above, in ``func``
   * - Top clock trunk on M6 and M7
     - no trunk wire below M6 longer than 3.5 um
     - ``make check-trunk``
     - the top's detailed-route report ``5_3_drt_trunk.txt``

Layout figures
~~~~~~~~~~~~~~

``scripts/targets.tcl`` reads one database in OpenROAD. The cells it counts
are all standard cells other than fillers and taps. The figures are defined
as follows.

Utilization
  *U* = *A*\ :sub:`cells` / *A*\ :sub:`rows`, measured on the placed
  database (``4_place.odb``). *A*\ :sub:`cells` is the area of the counted
  cells after placement, with scan flops, clock gates, port buffers and the
  placement's repair, before the clock tree. *A*\ :sub:`rows` is the area of
  the placement rows, which the floorplan cuts around each macro and its
  2 um halo, so it is the core area less the macros and their halos. *U*
  must be within half a point of 53%. The same ratio on ``6_final.odb`` is
  printed as the routed density, for information only, because the clock
  tree, hold buffers and routing repair add to it.

Channel width
  Every gap between two partition outlines that face each other with no
  third partition between them, and every strip between a partition and the
  core edge. The widest must be at most 12 um. The south strip counts.

Hold-buffer area
  Hold buffers are told apart from other buffers by the instance names that
  their stages give them. Two stages insert buffers for hold: the timing
  repair of the clock tree and global route stages (``repair_timing
  -hold``), which names them ``hold`` followed by digits, and the routed
  ECO (``eco_hold_buffers``), which names them ``eco_hold_buffer_`` followed
  by digits. The share is the area of every instance with either name over
  the area of the counted cells, and it must be under 10%.

  Every buffer and delay cell (a master whose name begins with ``BUF`` or
  ``HB``) must also carry a name that a known stage gives, or the check
  fails and lists the first five such names. The known names are those
  below, so a stage that inserts hold buffers under a new name cannot go
  uncounted. Such a name must be added to ``scripts/targets.tcl`` as a hold
  or other buffer before the check passes again.

  .. list-table::
     :header-rows: 1

     * - Instance name
       - Inserted by
       - Hold buffer
     * - ``hold<N>``
       - ``repair_timing -hold``
       - yes
     * - ``eco_hold_buffer_<N>``
       - the routed ECO (``eco_hold_buffers``)
       - yes
     * - ``_<N>_``
       - synthesis
       - no
     * - ``input<N>``, ``output<N>``
       - ``buffer_ports``
       - no
     * - ``place<N>``, ``fanout<N>``, ``wire<N>``, ``split<N>``,
         ``max_cap<N>``, ``max_length<N>``, ``load_slew<N>``,
         ``rebuffer<N>``, ``clone<N>``
       - timing-driven placement, ``repair_design`` and ``repair_timing
         -setup``
       - no
     * - ``clkbuf_*``, ``clkload<N>``, ``delaybuf_<N>_*``
       - ``clock_tree_synthesis``
       - no
     * - ``clock_split_<N>``
       - the clock tree stage's net splits
       - no
     * - ``clock_root``, ``clock_SIDE_foot``, ``clock_SIDE_corner``,
         ``clock_SIDE_branch``, ``clock_tap_*``, ``clock_top_tap``,
         ``clock_top_delay_<N>``, ``clock_root_delay_<N>``,
         ``clock_gate_stage_<N>``
       - the top's clock trunk (``SIDE`` is ``west`` or ``east``)
       - no
     * - ``scan_enable_input<N>``, ``scan_port_buffer_<N>``, ``port_<N>``,
         ``port_skew_<N>``
       - the scan-enable and port buffers of the placement and clock tree
         stages
       - no
     * - ``eco_clock_split_<N>``, ``eco_setup_buffer_<N>``,
         ``eco_slew_buffer_<N>``
       - the routed ECO's other repairs
       - no

  The flow's own names are those in its scripts. The names that OpenROAD
  gives were read from a database of the lane's update unit (the flow's
  synthesis of ``cda_lane_update`` alone), which the installed OpenROAD took
  through ``buffer_ports``, timing-driven placement, ``repair_design``, the
  clock tree and ``repair_timing -setup`` and ``-hold`` with the flow's
  options for them, without scan, power grid or routing.
  Every name in the table occurred there except ``split``, ``max_cap`` and
  ``max_length``, which are listed because they are further repair reasons
  of the resizer. The check prints how many buffer and delay cells fall
  under each name.

SLVT share
  The cells whose master ends in ``_ASAP7_75t_SL``, over the counted cells.
  A cell whose master ends in none of ``_L``, ``_SL`` and ``_R`` fails the
  check.

Tap arrival spread
  The top's database is timed in OpenROAD with the top's ``func``
  constraints, the final parasitics (before routing, wires estimated from
  the global route or from placement), the
  libraries of one corner and the partitions' timing views, with propagated
  clocks. The check takes the late arrival of the rising edge at the ``clk``
  pin of each partition instance, and the spread is the latest minus the
  earliest of the five. A tap that is fed straight from the clock port, with
  no tree, fails the check, and so does a loaded clock net that the
  parasitics leave out, because its arrival would be taken without wires.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` runs in ``sta`` with one mode and one corner in
each session. It reads every level's ``6_final.v``, links ``cda_top``, and
reads the top's ``6_final.spef`` and each partition copy's ``6_final.spef``
by its instance path (``read_spef -path u_lane0``). The libraries are the
corner's LVT, SLVT and RVT cells and the macros' typical views. The top's
constraints for the mode are read with the tree built, so their port
budgets count from the mean clock arrival. The partitions' constraints
derate the typical-only macros by 10%, and the top's constraints do not
name the macros, so the script applies that derate itself.

A driver that has loads and a timed arrival but no parasitics fails the
run. Drivers with no load (the tree's dummy loads) and constant nets are
listed in ``annotation.txt`` and not counted. Note that ``sta`` cannot read
the parasitics of a net that has the same name as an instance, because it
takes the net's internal node ``NAME:1`` for pin ``1`` of instance
``NAME`` (warning 1652).

Setup and hold slack must not be negative in any mode or corner. The run
prints the five worst paths of each path group and writes the full reports
(``setup.txt``, ``hold.txt``) into its folder.

In ``func`` mode the run takes the arrival of the rising edge at the clock
pin of every edge-triggered register that ``clk`` reaches, macros and clock
gates aside, in the top and in every partition copy. The flop skew is the
latest late arrival minus the earliest late arrival over all of them, and
the insertion delay is the latest late arrival, counted from the ``clk``
port with its driving cell. ``clock.txt`` gives the range and the means for
each copy and the top.

Port budgets in flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For every pin of every partition copy the run takes the time spent inside
the copy and compares it with the copy's share of the 941 ps period. The
shares are read from the ``[[timing.port]]`` entries of the partitions'
sign-off configurations for ``func`` (``scripts/port_budgets.py``), where
the first entry that matches a port binds, so they always agree with the
port delays that sign-off holds each partition to.

.. list-table::
   :header-rows: 1

   * - Ports
     - SDC delay outside
     - Share inside
   * - ``slot*`` of both partitions (conditioner to lane)
     - 75%
     - at most 25% (235 ps)
   * - ``fit_*``, ``sample_*``, ``cfg_*``, ``rst_n`` (to and from top flops)
     - 65%
     - at most 35% (329 ps)
   * - ``scan_*``
     - 50%
     - at most 50%

For an output, the time inside runs from the copy's mean early clock arrival
at its flops to the latest arrival at the output's driver in the copy. For
an input, it runs from the inputs' loads in the copy to the capturing
register, setup time included: it is the copy's mean late clock arrival plus
the period, less the setup uncertainty and less the earliest required time
at those loads. The uncertainty is left to the top's share, as in the
derivation of the budgets. The wire between a partition's port buffer and
its pin counts to the top. A pin that carries no timed path (a constant or
unused input) is listed in ``budgets.txt`` and not judged, but a copy's
direction and share whose pins all lack a timed path fail. The worst pin of
each copy, direction and share is judged, and the five worst paths through
partition pins are printed with the share inside every copy they cross.

Running the checks
~~~~~~~~~~~~~~~~~~

The checks run on the final databases unless you name another stage.

.. code-block:: sh

   make check-targets       # every target in the table but setup, hold and budgets
   make flat-timing         # func and shift, slow and fast, four sessions
   make check-targets-bad   # each check against its bad inputs

Before the final databases exist, you can run them on an earlier stage. The
flat views are then written from the stage's database with wires estimated
from placement (or from the global route where the stage has one) into
``build/checks/flat/views/``.

.. code-block:: sh

   make check-targets TARGET_STAGE=5_cts FLAT_STAGE=5_cts
   make flat-timing FLAT_STAGE=5_cts FLAT_TOP_STAGE=5_cts

``TARGET_TOP_STAGE`` and ``FLAT_TOP_STAGE`` set the top's stage apart from
the partitions'. Logs and reports go to ``build/checks/targets/`` and
``build/checks/flat/STAGE/MODE_CORNER/``. A flat session takes about two
minutes on four threads.

Bad inputs
~~~~~~~~~~

``make check-targets-bad`` (``tests/cases/targets/run.sh``) generates small
inputs under ``build/checks/targets/cases/`` and requires every check to
fail on its bad input with its own message, and to pass on a good one. The
databases are made by ``make_block.tcl``, the three-level designs with
their parasitics by ``make_flat.py``, and the wide channel is a copy of the
top's database made by ``widen_channel.tcl``. That copy is taken from the
stage that ``TARGET_TOP_STAGE`` names, so before the top's final database
exists you run ``make check-targets-bad TARGET_TOP_STAGE=5_2_grt``, and
without the database the run fails.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Must
   * - ``block_good``
     - a block with one register file, cells at 53% of the rows, 5% hold
       buffers (half named ``hold<N>``, half ``eco_hold_buffer_<N>``), 10%
       SLVT, the other cells named as synthesis names them
     - pass
   * - ``utilization_high``
     - as ``block_good``, cells at 60%
     - fail utilization
   * - ``utilization_low``
     - as ``block_good``, cells at 45%
     - fail utilization
   * - ``hold_buffers_high``
     - as ``block_good``, 12% hold buffers named ``hold<N>``
     - fail hold-buffer area
   * - ``hold_buffers_eco``
     - as ``block_good``, 12% hold buffers named ``eco_hold_buffer_<N>``
     - fail hold-buffer area
   * - ``buffer_name_unknown``
     - as ``block_good``, 5% buffers named ``eco_delay_<N>``
     - fail hold-buffer area (unknown buffer names)
   * - ``slvt_high``
     - as ``block_good``, 40% SLVT
     - fail SLVT share
   * - ``missing_database``
     - a database that does not exist
     - fail
   * - ``channel_wide``
     - the top's database with ``u_conditioner`` moved 3 um east
     - fail channel width
   * - ``taps_good``
     - five stand-in partitions (table RAMs), each with a tap buffer below
       it, one level from the root, with estimated wires
     - pass
   * - ``taps_late``
     - as ``taps_good``, six more buffers before the conditioner's tap
     - fail tap spread
   * - ``taps_unannotated``
     - ``taps_good`` with parasitics that leave out one tap net
     - fail tap spread
   * - ``flat_good``
     - a three-level design with five partition copies and top flops
     - pass
   * - ``flop_skew_high``
     - as ``flat_good``, one flop of each lane clocked through eleven more buffers
     - fail flop skew
   * - ``insertion_delay_high``
     - as ``flat_good``, 41 buffers before the top's clock root
     - fail insertion delay
   * - ``budget_high``
     - as ``flat_good``, 24 more buffers behind each lane's ``slot_valid``
     - fail the lanes' input budget
   * - ``budget_untimed``
     - as ``flat_good``, each lane's ``fit_ready`` left without a load
     - fail the lanes' input budget
   * - ``views_missing``
     - an empty views folder
     - fail

Power and IR drop
~~~~~~~~~~~~~~~~~

The ``[power]`` section of each level's configuration sets the run from
which sign-off takes power and IR drop.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Workload
     - the bench's ``test=workload`` run, from ``FIGURE field_start_ns`` to
       ``FIGURE field_end_ns`` (the interleaved field at full rate). At the
       top the run adds ``+load_period_ns=10``, so that ``reg_clk`` runs at
       the 10 ns that the function mode signs off.
   * - Mode and corner
     - ``func`` at ``SS``, the specification's corner
   * - Macro power
     - 2.5 mW for each ``fakeregfile_128x64`` and 3 mW for each
       ``fakeram_256x64``, from the limits files
   * - Top supply points
     - bumps in rows 40 um apart from y = 14.73 um, VDD at
       x = 30.216 + 40 *k* um and VSS at x = 10.216 + 40 *k* um, each on a
       12 um pad that feeds its rail's M9 straps under it at points 1.6 um
       apart (``flow/scripts/bump_sources.tcl``)
   * - Partition supply points
     - the partitions' M5 supply pins

``signoff run signoff/cda_conditioner.toml --only power,ir`` on the
conditioner's ``6_final.odb`` of 24 December 2026 (01:54) passed both
checks. The window ran from 48,675 to 56,382 ns of the workload run (7,707
ns, the 8,190 cycles of the field), with 100% of 120,520 pins annotated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Conditioner
     - Limit
   * - Power
     - 42.1 mW (3.0 mW in each table)
     -
   * - IR drop, VDD
     - 0.295% (1.86 mV)
     - 0.5%
   * - IR drop, VSS
     - 0.32% (2.02 mV)
     - 0.5%

The lane and the top had not been routed when this was run.

The M9 straps are 2.0 um wide, with VDD and VSS alternating 1.0 um apart
and each rail's straps 6 um apart (``flow/scripts/pdn_top.tcl``). The
bump array covers the die with every pad inside it, 48 bumps a rail on the
die of 330.8 x 254.3 um, and ``flow/scripts/bump_sources.tcl`` writes the
feed points again from the top's grid whenever the die changes, because a
supply point that misses the strap fails the sign-off run.

Figures
~~~~~~~

The figures below are from runs of 24 December 2026 on the global-route
databases (``5_2_grt.odb``) of every level, with wires estimated from the
global route (``make check-targets TARGET_STAGE=5_2_grt FLAT_STAGE=5_2_grt``
and ``make flat-timing FLAT_STAGE=5_2_grt``). They are not sign-off
figures, because the final databases had not been built when they were
taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Conditioner
     - Top
     - Bound
   * - Utilization
     - 54.7% (fails)
     - 57.9% (fails)
     -
     - at most 53%
   * - Widest channel
     -
     -
     - 11.92 um (south strip)
     - at most 12 um
   * - Hold-buffer area
     - 5.66%
     - 9.08%
     - 10.82% (fails)
     - under 10%
   * - SLVT share
     - 1.28%
     - 0.35%
     - 1.53%
     - at most 32%
   * - Tap arrival spread, slow / fast
     -
     -
     - 65.7 / 74.8 ps (fails)
     - at most 20 ps

In the tap runs the conditioner's tap was the latest at both corners (366.1
ps against 300.5 ps for ``u_lane0`` at the slow corner). On the clock-tree
databases, with wires estimated from placement, the spread had read 34.2 and
47.3 ps.

The flat runs gave the figures below. The tap nets have their tap buffers'
names, so ``sta`` read no parasitics for them, and every session failed its
parasitics check. The figures therefore do not count, but they show where
the design stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``, slow
     - ``func``, fast
     - ``shift``, slow
     - ``shift``, fast
   * - Setup WNS
     - -161.8 ps
     - +22.2 ps
     - +4,423.0 ps
     - +4,636.5 ps
   * - Hold WNS
     - +19.1 ps
     - +6.0 ps
     - +31.3 ps
     - +9.2 ps
   * - Flop skew
     - 147.2 ps
     - 105.0 ps
     -
     -
   * - Insertion delay
     - 478.0 ps
     - 313.8 ps
     -
     -

Every failing setup path in ``func`` at the slow corner runs from a scan
input or to a scan output, which the top's constraints time at half the
period in that mode (``scan_in[0]`` to a conditioner flop's ``SI`` at
-161.8 ps). The next is ``rst_n`` to its synchronizer at -4.5 ps. The skew
lies between the top's flops (late arrival from 330.8 ps at the slow corner)
and the partitions' (up to 478.0 ps in the conditioner). At the slow corner
three port budgets were missed: the conditioner's inputs spent up to 38.4%
inside (``cfg_addr[6]``, share 35%), and the ``slot_ready`` output of
``u_lane1`` and ``u_lane3`` 25.9% and 25.2% (share 25%). Every budget was
met at the fast corner.

A later flat run read the conditioner's final views (``6_final.v`` and
``6_final.spef``, extracted), the lane's routed views (a netlist written
from ``5_3_drt.odb`` with the flow's extracted ``5_3_drt.spef``) and the
top's global-route views, in ``func``. It again failed its parasitics check
on the five tap nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup WNS
     - -146.3 ps (scan ports)
     - +23.7 ps
   * - Hold WNS
     - +20.1 ps
     - +2.0 ps
   * - Flop skew
     - 136.4 ps
     - 98.0 ps
   * - Insertion delay
     - 467.2 ps
     - 306.9 ps

Every lane port kept its share in this run, and ``slot_ready`` spent at
most 24.8% inside. The conditioner's configuration inputs did not: nine of
them spent more than 35% inside at the slow corner, up to 38.2% at
``cfg_addr[6]``, and each enters the conditioner through a hold buffer
chain (``hold8736`` for ``cfg_addr[6]``).


Clock trunk layers
~~~~~~~~~~~~~~~~~~

The top's detailed route stage walks the wires of every net with the
``clock_trunk`` rule and writes ``reports/5_3_drt_trunk.txt``: each net's
wire length by layer, a ``FAIL`` line for every wire below M6 longer than
3.5 um, and ``PASS`` when there is none. The allowance covers the drops from
the trunk to its buffers' pins, the longest of which is 3.3 um at the tap of
``u_lane0``. ``make check-trunk`` fails on a ``FAIL`` line, on a missing
report and on a report with no verdict. On the top of run r24 it fails on
the west channel's trunk, which has 30.1 um on M5 and 32.0 um on M3.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.sh`` simulates shift mode on the final netlists. It
traces every chain from its ``scan_in`` pin through buffers, inverters and
scan flops to a ``scan_out`` pin, and a partition's chains are traced on the
partition's own netlist first and followed through each copy at the top. A
fork, a dead end, a loop or a scan flop on no chain fails the trace. The
netlists then run in Verilator with cell models built from the kit's
Liberty, from a random start with ``scan_enable`` high and both clocks at
10 ns, and every chain must return the pattern shifted in after exactly its
length, inverted when the chain holds an odd number of inverting stages.

.. code-block:: sh

   scripts/scan_shift.sh build/cda_lane/6_final.v
   scripts/scan_shift.sh build/cda_conditioner/6_final.v
   scripts/scan_shift.sh build/cda_top/6_final.v build/cda_lane/6_final.v build/cda_conditioner/6_final.v
   scripts/scan_shift.sh --selftest build/cda_conditioner/6_final.v

Each partition's abstract must stand beside its netlist, because the top's
netlist is linked against it. A placed database (``.odb``) can be given in
place of a netlist. On the r24 netlists every level passed: the top's 12
chains (3,619 and 3,618 flops through the conditioner, 3,907 and 3,906
through each lane, 1,552 on ``clk`` and 87 on ``reg_clk`` in the top) and
each partition's two. ``--selftest`` makes two bad copies of the view with
the generators in ``tests/cases/scan/`` and requires the check to reject
each with the message in its ``.expect`` file: a chain cut in the middle of
``scan_in[1]``, which the trace rejects, and a flop of ``scan_in[0]`` with
its scan enable tied low, which only the simulation finds. On the
conditioner's final netlist both were rejected.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` (``scripts/ci.sh``) aims at 20 minutes. Each of its parts was
timed alone, one after another, on two cores of a shared machine, so the
figures below are slower than on the CI runner, where the whole took about
30 minutes. Their shares still show where the time goes.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
     - Share
   * - Lane error bound (``model/lane_error.py``)
     - 1
     - 0.0%
   * - Lane unit bench, three table sizes
     - 101
     - 2.3%
   * - Conditioner unit bench
     - 46
     - 1.0%
   * - ``signoff run --only lock,design,bench,mutants,coverage``
     - 3,511
     - 79.6%
   * - Conditioner, lane and top synthesis
     - 31, 119, 9
     - 3.6%
   * - Lane floorplan, grid, global placement
     - 9, 41, 297
     - 7.9%
   * - ``signoff run --early`` of the lane, conditioner and top
     - 104, 64, 34
     - 4.6%
   * - Floorplan check and its bad databases
     - 8, 36
     - 1.0%
   * - All, one after another
     - 4,411
     -

Inside the sign-off run the bench and coverage builds ran side by side. The
bench build took about 28 minutes, most of it the C++ compile of the
testbench's own unit (``Vbench_cda_tb__0``, 11 minutes on one core after
every other unit had finished). The eleven runs took 49 s, and mutants
ended 16 minutes after the bench.

No part reads what another writes, apart from the early runs and the
floorplan check, which read the flow's netlists and database. The script
therefore runs three groups side by side, each line tagged with its group:
the model and unit benches, the sign-off run, and the flow with its early
runs and floorplan check. The three synthesis runs go in one ``make -j3``.
The wall time is then that of the sign-off run alone, which saves the
flow's 752 s and the benches' 148 s, about a fifth of the total, and no
check is dropped. The sign-off run is given every core but four (``-j``),
which the flow's OpenROAD sessions use, so that the bench, coverage and
mutant builds need not wait for each other. That part of the saving was not
measured, because the one large compile unit of the testbench cannot be
split across cores. Splitting the testbench's longest tasks into smaller
ones would shorten that unit, and is the next saving to try.
