r41: the lane placed at a lower target density
==============================================

r41 builds every level again from the committed files, from synthesis on,
in a new build folder (``make`` at 4 threads a stage; detailed routes at
the thread counts that ``detail_route.tcl`` pins). The RTL is that of
``bd46abb`` and the outlines those of r40.

Rebuild to global route
-----------------------

From synthesis to global route, the lane and the conditioner gave r40's
figures again: lane synthesis 41,011 cells and 5,524.3 um2, placed at
53.1% with 6,025.2 um2, global route with overflow 0, setup -3.4 ps at SS
and hold -6.9 ps at FF, 50,850 cells, 8.18% hold buffers (2,236 s).

The conditioner went on to its final stage and stream in the same build
(detailed route 0 violations) and gave r40's final figures: setup +16.3 ps
at SS, hold +4.1 ps at FF, 32,617 cells, 5,168.9 um2, hold buffers 3.05%.
Its detailed route then ran again, since the route's script changed during
the build (each iteration's markers are now written); the route's result
does not depend on that.

Where the lane's route crowds
-----------------------------

r40's detailed route of this database stopped at 162 violations after
iteration 19, with each late iteration on about one core. To find where
its guides crowd, the global route's guides were counted per gcell
(0.57 um) and layer and set against each layer's tracks less the global
router's adjustment, and the placed cell area was summed in 2.85 um bins
(cell centres; bins over 100% hold cells that reach into the next bin).
The demand measure counts a net once on every layer of its pin stacks, so
it reads high everywhere; only its ranking is used.

The busiest windows of 5 x 5 gcells all lay over the east end of the
macro row, north of ``u_state.g_bank[3]`` (x 85 to 97 um, y 37 to 59 um),
with guide demand of 1.2 to 1.5 times the estimate on M2 to M4. The cell
area there was 90% to 113% of the bins, while the band north of the
western macros (y 34 to 42 um, x 0 to 60 um) held 10% to 20%. The placer's
target density of 0.65 lets the timing-driven placement pack the logic of
the update and the fourth bank to 65%, and the hold and slew repairs of
the later stages then add some 1,000 um2 mostly beside it.

Target density 0.56 and 0.60
----------------------------

Two builds from the same floorplan differed only in the global placer's
target density. Both ran to global route side by side at 4 threads;
the one at 0.60 was stopped in its repairs, once 0.56 had finished, to
give the cores to the detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.65 (r40, again in r41)
     - 0.60
     - 0.56
   * - Placed utilization
     - 53.1%
     - 53.2%
     - 53.2%
   * - Setup at SS after the tree
     - -3.3 ps
     - +8.2 ps
     - +5.9 ps
   * - Hold at FF after the tree
     - -6.5 ps
     - -10.2 ps
     - -4.6 ps
   * - Setup at SS, first global route
     - -19.3 ps
     - -60.7 ps
     - -24.7 ps
   * - Setup at SS, end of global route
     - -3.4 ps
     - stopped
     - +1.3 ps
   * - Hold at FF, end of global route
     - -6.9 ps
     - stopped
     - -1.6 ps
   * - Hold buffers, end of global route
     - 8.18%
     - stopped
     - 8.33%
   * - Cell area, end of global route
     - 7,026.7 um2 (61.9%)
     - stopped
     - 7,131.1 um2 (62.9%)
   * - Bins over 85% / 100% (of those over 30%)
     - 197 / 34 of 1,251
     - not counted
     - 147 / 15 of 1,357
   * - Busiest 5 x 5 gcell window (demand measure)
     - 1.19
     - not counted
     - 1.04
   * - Overflow
     - 0
     - 0
     - 0

At 0.56 the eight busiest windows lie along the north edge of the macro
row from x 51 to 101 um, half of them still over the fourth bank, at
demands of 0.94 to 1.04. The flow
takes 0.56 for the lane (``global_place.tcl``); the conditioner keeps
0.65. The main build's global placement, run again with the committed
script, gave the experiment's ``4_1_gpl.odb`` byte for byte, so its later
stages stood.

Lane detailed route
-------------------

The detailed route (12 threads, 30 iterations) of the global route at
0.56 ran 9,940 s, the first 80 minutes beside the conditioner's route
(8 threads, nice 5). Violations by iteration, against r40's route of the
earlier placement::

   iteration   0      1     2     3    4    5    6   7   8   9   10  11
   r41         14043  4159  3503  636  236  125  41  23  22  22  17  17
   r40         18868  5378  4776  2150 1635 1350 1212 1052 927 848 583 432

   iteration   12  13  14 to 30
   r41         5   5   2 (each)
   r40         266 265 (stopped at iteration 20 with 162)

From iteration 14 on each pass took about 2.5 minutes. The markers of
iteration 8 (22) lay at the north-east corner of ``u_state.g_bank[3].u_low``
(x 99.1 um, y 33.2 to 34.1 um, M2 to M5, against the macro's obstruction
and its own pins) and in the strip east of it (x 99.9 to 101.7 um,
y 39.4 to 46.0 um), with a few at x 73 and 88 um just north of the macro
row. The route ends with 2, both on one clock net,
``clknet_2_1_0_u_update.g_gate[18].u_gate.gated_clk``, at (101.7, 44.6) um:
a metal spacing on M5 and a cut spacing on V4.

``5_3_drt`` on the extracted wires::

   drt: slow setup wns -15.8 ps, tns -15.8 ps, worst slack -15.8 ps
   drt: fast hold worst slack -3.0 ps, tns -3.0 ps
   drt: slow clock latency 196.8 to 359.5 ps, skew 162.8 ps
   drt: cell area 7131.1 um2, utilization 62.9%
   drt: hold buffers 8153, 594.4 um2, 8.33% of cell area
   drt: router violations 2

Lane routed ECO (not finished)
------------------------------

The ECO stage (``eco.tcl``) on this route swapped 15 cells to SLVT for
setup, one cell to a slower twin for hold and kept one more by trial
(``input66`` to ``BUFx2_ASAP7_75t_R``: hold at ``u_input.arrival[7]`` from
4.0 to 5.9 ps, setup through it 12.9 ps), and added 7 repeaters for pins
over the slew limit. Its incremental route of their nets, at 4 threads
beside the conditioner's second route and the continuous-integration
run, had 815 violations after its first iteration and 207 after its
second, some 55 minutes in, when the build was stopped. The route repair,
the final stage, the lane's views and sign-off, and the top are not part
of r41.
