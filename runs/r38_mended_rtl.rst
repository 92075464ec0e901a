r38: every level laid out again with the mended RTL
===================================================

Commit ``d1091c7`` changes the RTL of all three levels to mend three
defects that gave wrong records for legal input (review rows R3, S1 and
D1): the top passes ``CONTACTS_PER_LANE`` to its partitions, the
conditioner and the lanes gain the status bits that the steps for a change
of contacts wait for, and a fit is referred to its first weighted sample,
which changes the lane's state format and update. Every level therefore has
a new netlist, and r38 builds each one from synthesis with the flow of
release 1.0. The only flow change is in the lane's ECO stage
(``6dc427a``): the list of nets to route again, which named a net of r37's
netlist, is empty.

The build is ``make -j2 lane-final conditioner-final`` in the working
checkout with an empty ``build/``, followed by the partitions' sign-off
runs, the top and the checks as ``scripts/signoff.sh`` runs them. It was
started three times on the same day.

First start (07:53)
-------------------

The flow of release 1.0 with the new RTL. Its stages gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - cda_lane
     - cda_conditioner
   * - synthesis
     - 49,605 cells, 6,675 um2 (no scan)
     - 28,343 cells, 4,016 um2
   * - floorplan
     - die 140.940 x 123.660 um, utilization 52.9% with scan flops
     - die 47.250 x 257.310 um, 53.1%
   * - global route (after its repair)
     - 5,352 s; setup +3.0 ps at SS, hold -4.9 ps at FF (TNS -39.9 ps),
       60,778 cells, hold buffers 7.93% of cell area, overflow 0
     - 1,287 s; setup -9.5 ps at SS (one endpoint), hold -10.6 ps at FF,
       32,925 cells, hold buffers 3.36%
   * - detailed route
     - stopped after its first iteration (see below)
     - 5,627 s, 0 router violations; setup -9.6 ps at SS (the table
       access's ``held_slot`` to a table macro's write data), hold -1.4 ps
       at FF
   * - ECO
     -
     - 127 s: 14 clock cells swapped to balance the registers' clock
       arrivals, 9 cells to SLVT, 13 to slower twins for hold, no new cell
   * - final
     -
     - setup +14.8 ps at SS, hold +4.0 ps at FF, 32,925 cells, 0 router
       violations

Before its timing repair, the lane's global route read -135.8 ps at SS,
on paths into the register files' write data; the repair left +3.0 ps.

As in r37, the conditioner's ECO session printed a setup figure that the
stages after it do not read: ``eco: slow setup wns -1061.7 ps`` from
``sta::worst_slack``, while the path report of the same session shows
+15.2 ps as its worst path and the final stage, which times the database
afresh, +14.8 ps.

A sign-off run of that conditioner (``--record``) failed on two counts:

* ``goals``: ``die_area_um2: 12158 (at most 12147)``. The floorplan
  derived each partition's outline from its synthesized area at 53%
  utilization, and the new netlists are larger (the lane keeps four more
  bits of ``origin`` in each of its 18 pipeline stages), so the conditioner
  came out one site column wider and the lane's die at 17,429 um2 against
  its goal of 17,351. Commit ``a1c4427`` holds both outlines at release
  1.0's (lane 140.616 x 123.390 um, conditioner 47.304 x 256.770 um), where
  the new netlists give 53.2% at the floorplan.
* ``design``, ``gatesim``, ``mutants``, ``power`` and ``ir``: the bench
  overrides the partition's parameter (``rtl/cda_top.sv:114 cda_conditioner
  #``), and the netlist has no parameter to take it. Commit ``3a1a0f8``
  gives the partitions' sign-off benches a copy of the top whose partition
  instances keep their default size, written by
  ``scripts/partition_bench_top.py`` and held to ``rtl/cda_top.sv`` in CI.
  Gate simulation also found that the clamp run's second phase sent a
  contact whose table entry it never wrote; with the entry written,
  ``signoff run signoff/cda_conditioner.toml --only
  lock,design,bench,gatesim`` passes (24 of 24 gate-level items).

The lane's detailed route was stopped at 10:28, after its first iteration
(24,865 violations), because its outline had to change. The record rows
that the failed run wrote to ``runs/signoff.csv`` were not kept.

Second to fourth start (10:29 to 11:03)
---------------------------------------

Both partitions from the floorplan with the fixed outlines (53.2% at the
floorplan). The second start was stopped at the start of global route to
pin the lane's routes to twelve threads (commit ``e36b04d``), which changes
the route stages' inputs of both partitions before either had run them.

In the third, the lane's global route stopped with ``GRT-0116`` after 30
congestion iterations, on one gcell::

   violation type: Vertical congestion
   comment: capacity:21 usage:22 overflow:1
   bbox = (39.9000, 31.3500) - (40.4700, 31.9200) on Layer -

It lies in the 4 um channel west of the fourth register file, where the
read data of the macros leave on M3 and M5, and most of its nets are
``u_state.bank_low`` bits. The smaller outline leaves a little less room
than the first start's, which routed with no overflow. Commit ``bff6f74``
keeps 94% of M5's tracks for global route instead of 90% (the router's own
hint was 6%), and the fourth start routes both partitions with no overflow
after the first route.

The ECO summary's setup figure
------------------------------

The conditioner's ECO stage of the first start was run again on a copy of
its detailed-route database, outside the build, with a few lines appended
after ``eco.tcl``::

   dbg: worst slack slow -1061.7012866877753
   dbg: find_timing_paths worst 15.165092 at g_slot[2].u_slot.ready$_SDFF_PP0_/D
   worst slack max -1061.7
   dbg: arrivals_invalid
   dbg: worst slack slow 15.165091465464041

``sta::worst_slack``, which the stage summary prints, keeps a stale value
after the ECO's cell swaps, and ``report_checks -slack_max 0`` finds no
path at all. Once the arrivals are invalidated, it reads the +15.2 ps that
the path search and the final stage give. The figure is the same kind as
r37's -734.0 ps. The stage's database is not affected, and the stage
summary was left as it is in this run, because changing ``eco.tcl`` would
change the inputs of the conditioner's ECO stage while the build runs.

Fourth start
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - cda_lane
     - cda_conditioner
   * - placement (``make check-targets``'s rule)
     - utilization 53.06% (7,229.3 of 13,624.6 um2 of rows)
     - 53.38% (4,558.6 of 8,539.4 um2)
   * - tree
     - setup +3.0 ps at SS, hold +15.3 ps at SS
     - setup +12.4 ps, hold +8.9 ps at FF, hold buffers 2.19%
   * - global route (after its repair)
     - 4,318 s; setup -1.3 ps at SS (TNS -2.1 ps), hold -6.1 ps at FF
       (TNS -83.8 ps), 61,428 cells, hold buffers 8.46% of cell area,
       overflow 0
     - 1,121 s; setup +16.7 ps, hold +13.4 ps at FF, 32,909 cells, hold
       buffers 3.47%, overflow 0

The build was stopped at 13:40 during both detailed routes and started
again at 13:46 from the saved global-route databases, with one change of
an input: commit ``5da45d5`` has the ECO stage invalidate OpenSTA's
arrivals before its summary (section above), which changes only the ECO
stage's inputs. The lane ran as ``make lane-final`` and the conditioner
beside it as ``nice -n 5 make conditioner-final``, so that the lane's
twelve router threads kept their cores and the conditioner's eight took
what was left.

.. list-table::
   :header-rows: 1

   * - Stage
     - cda_lane
     - cda_conditioner
   * - detailed route
     - 15,997 s; 18 violations after the router's 31 iterations (0 to
       30), 42 after the first round of routing the 165 nets within 1 um of
       them again, 52 after the second (540 nets within 3 um): 46 of them
       at the east edge of ``u_state.g_bank[3].u_low`` near (99, 34) um,
       where its read and write data meet the open edge strip, and 6 shorts
       of ``net2193`` with the M4 obstruction of ``u_state.g_bank[1].u_high``
       at (37.1, 20.3) um; setup -38.2 ps at SS (TNS -137.2 ps; the
       ``hold`` register through an AND gate and two wire repeaters to a
       register file's write data), hold -14.4 ps at FF (TNS -301.3 ps)
     - 9,746 s; 1 violation after the router's iterations and after both
       rounds (an M4 spacing of ``net1622`` to the obstruction of a table
       macro in slot 3); setup +5.6 ps at SS, hold +2.3 ps at FF
   * - ECO
     -
     - 55 s: 11 clock cells swapped to balance the registers' clock
       arrivals (266.8 to 325.9 ps at SS after it), 1 cell to a slower
       twin for hold, no new cell; the summary now reads setup +5.7 ps, as
       the final stage does
   * - final
     -
     - setup +5.7 ps at SS, hold +4.3 ps at FF, 32,909 cells, 5,183.2 um2
       of cells (60.7% of the rows), 1 router violation

The lane's two rounds of routing the nets around the violations again
raised the count from 18 to 42 and then to 52, and the stage keeps the
last round's wires, not the best. In release 1.0's lane the rounds left 11
violations, which the ECO stage's route and the route repair cleared. The
rounds were left as they are in this run, since a change would make the
lane's detailed route, four and a half hours, run again.

The lane's ECO stage started at 18:10. Before its route it swapped 29
clock cells to balance the registers' clock arrivals (266.0 to 325.5 ps
at SS after it), 64 cells to SLVT for setup, 73 cells to slower twins and
9 clock cells to SLVT for hold, repeated three nets over the slew limit
and put hold buffers beside the input registers whose setup slack allowed
it. It left these hold misses at FF (the figures are the stage's, before
its route), whose setup slack is under the 30 ps reserve that a hold
buffer needs::

   eco: u_input.arrival[50]$_DFF_P_/D misses hold by -1.6 ps with 20.666580 ps of setup slack, left
   eco: u_input.arrival[53]$_DFF_P_/D misses hold by -0.4 ps with 17.570057 ps of setup slack, left
   eco: u_input.arrival[8]$_DFF_P_/D misses hold by -0.7 ps with 18.435476 ps of setup slack, left
   eco: u_input.arrival[9]$_DFF_P_/D misses hold by -1.3 ps with 19.307446 ps of setup slack, left
   eco: slot_ready$_SDFF_PP0_/D misses hold by -3.3 ps with 11.567303 ps of setup slack, left

(the figure after "misses hold by" is the pin's hold slack; the lines
with a positive figure are pins under the stage's 4 ps hold target). Its
route of the 18 new cells' nets had 18 router violations at its 13th
iteration at 19:08, when the build was stopped unfinished. The lane's
detailed-route database is saved, and the next ``make lane-final`` starts
at the ECO.

Sign-off of the conditioner
---------------------------

``signoff run signoff/cda_conditioner.toml --out
build/signoff/cda_conditioner -j 4 --record`` on the final database::

   SIGNOFF PASS cda_conditioner: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: ... die_area_um2=12146 core_area_um2=12010 cell_area_um2=5183.2
   wire_length_um=2.1672e+05 power_mw=42.392 period_ns=0.941
   setup_slack_ns=0.005729 hold_slack_ns=0.004276 timed_endpoints=30382

Its ``routing`` check passes, so the router's one M4 spacing marker at
the table macro is not a violation of the layout that sign-off reads
(release 1.0's conditioner had two such router markers at an SRAM's
obstruction). Its ``drc`` check ran the deck on 36 of the die's 130
windows. The mutant draw has one survivor, ``contact_6[9]`` inverted in
slot 2, which is the equivalent mutant that ``tb/pending`` lists
(``equivalent-mutant-contact-bit9``).

``scripts/targets.tcl`` on the conditioner's databases (the rules of
``make check-targets``): utilization 53.38% placed, hold buffers 3.47%
(2,469 ``hold<N>``, 0 ``eco_hold_buffer_<N>``, 0 buffers of unknown
name), SLVT 0.47% of cells: PASS.

Lane ECO and route repair, run again
------------------------------------

``make lane-final`` ran again from the lane's saved detailed route, with the
ECO stage of ``ed68046``: after its own hold loop, a hold path still under
the target tries each data cell at its slower twin and keeps the swap only
where hold improves and 8 ps of setup stay through the cell. It kept one
cell::

   eco: _85555_ to AOI21x1_ASAP7_75t_L, hold at slot_ready$_SDFF_PP0_/D -3.3 -> -2.7 ps, setup through it 8.8 ps
   eco: trial hold round 0, 56 paths under 4.0 ps, 1 cells kept at a slower twin

The input registers' paths run through five ``BUFx2`` cells (four hold
buffers of global route and the input buffer), and the ECO's hold loop had
already swapped the two that were not RVT, so nothing was left to try.
Before that loop, at FF, ``u_input.arrival[13]`` read hold -7.1 ps and setup
+38.9 ps at SS: its clock arrives at 196.8 ps at FF and 274.3 ps at SS, the
register that the input delays count from at 147.9 ps and 295.8 ps.

The ECO stage took 10,557 s on twelve threads, most of it in the route of
its 18 new cells (15 hold buffers, 3 repeaters): 17 violations after the
router's 30 iterations, 30 after its round of routing the 9 violations'
nets again. Its end state:

.. list-table::
   :header-rows: 1

   * - Figure
     - 5_4_eco
   * - Setup at SS
     - -2.3 ps (one endpoint)
   * - Hold at FF
     - -2.2 ps, TNS -23.2 ps (input registers)
   * - Cells
     - 61,446, 8,499.6 um2, hold buffers 8.46% of cell area
   * - Router markers
     - 30

The route repair then took the register files' steering blockages off and
failed::

   repair: 30 markers in 5_4_eco_drc.rpt
   repair: 8 routing blockages inside macros taken off
   repair: 9 markers left by the routing check near the ECO's markers
   Error: repair_route.tcl, 133 repair: 9 routing markers remain near the ECO's markers (5_5_repair_drc.rpt)

Most of the markers are M2 and M3 corner spacing and end-of-line spacing
at x = 103.7 um, the east edge of ``u_state.g_bank[3].u_low``, where the
detailed route's markers were too. This lane is not taken further: the RTL
of review rows D2 and D3 replaces it (run r39), and the ECO route's round
of routing again, like the detailed route's, ended with more violations
than it started with.
