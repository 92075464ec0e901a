r29: partitions rebuilt with a minimum input delay of 0, the top routed to the end
===============================================================================

Both partitions were rebuilt from global placement, and the top from its
floorplan on the partitions' new final views.

Minimum input delay
-------------------

r27 gave every partition input other than scan a minimum input delay of
25 ps, the launching flop's clock-to-output at the fast corner, so that hold
on those inputs would be fixed once, at the top. Sign-off's budget check
holds every minimum input delay at 0 or below::

   fail input_delay/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 10 more:
     [0.025, 0.6117] ns as written at SS (min at most 0, max at least 0.61165)

That failed the continuous-integration run of the r27 commit in the lane's
early sign-off. Both partition SDCs are back at a minimum of 0, and
``signoff run --early`` passes ``sdc`` on every level again.

Clock tree, hold margin and the routed ECO
------------------------------------------

- The partitions' trees are built as the top's register tree: leaves with a
  60 ps slew target at the slow corner and sink clusters of at most 40 um
  (``configure_cts_characterization -max_slew 60``,
  ``-sink_clustering_max_diameter 40``). r27 left one lane clock pin at
  67.4 ps and 23 conditioner pins up to 63.9 ps at TT, against 60 ps.
- Global route repairs hold with 20 ps of margin in the lane and 15 ps in the
  conditioner (10 ps in r27, where the lane's routed database missed hold
  at FF by 2.2 ps on five endpoints). In the lane the 20 ps margin took hold
  buffers from 2.49% to 7.63% of the cell area at global route, and the
  repair left four endpoints between 3.7 and 7.8 ps, which setup bounds.
- The routed ECO now also swaps one cell on each hold path under 4 ps to its
  slower twin (SLVT to LVT, LVT to RVT), the cell with the most setup slack
  through it, where that slack is at least 25 ps. A twin has the cell's
  outline and pins, so the routes stand. On the r27 lane database under the
  new constraints (a trial, not a sign-off run) it swapped 85 cells and took
  slow-corner hold from -11.9 to -0.8 ps; the input paths left at the fast
  corner have no cell to swap, because that database was built for the
  25 ps minimum.
- The top has the same ECO as a stage of its own (``make top-eco``), and its
  global route now repairs slew with the partitions' margins (30% slew, 20%
  capacitance, fanout 32, a second pass after timing repair, the scan
  enable's case lifted), and hold with 10 ps of margin in place of 15.

The top's detailed route
------------------------

The r27 top's detailed route ended all its iterations with 0 violations and
then aborted as the router returned::

   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 03:05:06, elapsed time = 00:35:10, ...
   double free or corruption (!prev)
   Signal 6 received

The flow holds the trunk, which the tree stage routes on M6 and M7, as
special nets with their wires as special wires during the route. A trial
of two router iterations on the same global-route database aborted the same
way after 64 minutes on three threads. A second trial that took the trunk
buffers' pins off the special nets for the route, and put them back after
it, returned and wrote its database. ``detail_route_top.tcl`` now does that.
A third trial that handed the router the trunk as guides drawn from its
route stopped on a segmentation fault before routing and was dropped.

Partition supply pins in segments
---------------------------------

r28 traced what is left of the top's static drop (3.20% on VDD and 3.35%
on VSS by estimate, against 2.0%) to the partitions' supply pins: each is
one M5 rectangle over the partition's full height in the abstract, sign-off
feeds each rectangle at its midpoint, and so a partition's whole current
enters the top at its mid-row, through the one via stack of each pin there.
In the partition the strap takes current from its M1 and M2 rails along
its whole height.

The abstract now gives each M5 supply strap as abutting rectangles, one for
each M8 strap of its net at the top (``flow/scripts/segment_supply_pins.tcl``,
called by ``abstract.tcl``): boundaries every 6.063 um, the top's M8 pair
pitch, from the partition's mid-row, so that each boundary lies in the
1.0 um gap of a pair and each segment's midpoint lies about 0.5 um from an
M8 strap of its net, in either orientation of the instance. The rectangles
cover exactly the strap, so the metal and the LEF's outline are unchanged.

The top's grid script checks every boundary against the M8 straps it
builds and stops on one within 0.2 um of a strap of its net, or on
partitions without boundaries. Scratch runs of the top's floorplan and
grid on abstracts written from the partitions' ``3_pdn.odb``:

- segmented pins: 9,272 boundaries, each at least 0.497 um from a strap of
  its net; the grid has the same cuts on every via layer as with whole pins
  (35,593 on each of V5 to V7 for VDD and 36,204 for VSS);
- whole pins: the check stops with ``the partitions' supply pins have no
  segment boundary``;
- with the check's bound first set at 0.5 um, it stopped on ``a VSS pin
  segment of u_conditioner ends at y = 13.254 um, 0.497 um from an M8 strap
  of its net``: the boundaries lie 0.5 um from the straps by design, less
  the 3 nm by which the pair misses the conditioner's mid-row, so the bound
  is now 0.2 um.

Both grids print the same 162 PDN-0195 warnings, on the top's own M5
straps, so those do not come from the segments.

Results
-------

Every level was built again from synthesis on an empty build folder (the
partitions and the top by commit ``993a52b``), routed with no router
violation, and judged by a whole ``signoff run`` each.

.. list-table:: Stage figures (slow setup worst slack, fast hold worst slack)
   :header-rows: 1

   * - Level, stage
     - Setup
     - Hold
     - Hold buffers
   * - lane, global route (20 ps hold margin)
     - -5.8 ps
     - +3.7 ps
     - 7.63%
   * - lane, detailed route
     - -24.0 ps
     - +1.0 ps
     - 7.63%
   * - lane, routed ECO (56 cells to SLVT, 2 to a slower twin)
     - +4.8 ps
     - +3.3 ps
     - 7.63%
   * - conditioner, global route (15 ps hold margin)
     - +23.4 ps
     - +8.7 ps
     - 3.93%
   * - conditioner, detailed route
     - +12.4 ps
     - +0.4 ps
     - 3.93%
   * - conditioner, routed ECO (7 cells to a slower twin)
     - +12.4 ps
     - +3.2 ps
     - 3.93%
   * - top, global route (10 ps hold margin)
     - -1.7 ps
     - +9.8 ps
     - 4.70%
   * - top, detailed route
     - -40.7 ps
     - +3.7 ps
     - 4.70%
   * - top, routed ECO (26 cells to SLVT, 1 to a slower twin)
     - -40.9 ps
     - (slow +28.5 ps)
     - 4.70%

The top's detailed route ended and wrote its database with the trunk's pins
taken off its special nets. The lane's detailed route took 2 h 43 min at
eight threads, 64 iterations down to 0 violations.

Sign-off
~~~~~~~~

- ``cda_lane``: SIGNOFF FAIL. Slack passes at every corner (setup +4.1 ps,
  hold +3.3 ps; r27 missed hold by 2.2 ps); electrical fails on one pin,
  ``place2582/A`` at 363.3 ps against 320 ps, on a register-file data net
  that the routed wire lengthened; clock slew at TT is 73.3 ps on 41 pins
  (pending). Power 66.4 mW, IR drop passes.
- ``cda_conditioner``: SIGNOFF FAIL on ``clocks`` alone: port skew
  49.8 ps against 47.05 ps (r27 passed) and clock slew at TT 70.8 ps on
  36 pins (pending). Slack +11.6 ps setup and +3.2 ps hold; power 42.3 mW.
- ``cda_top``: SIGNOFF FAIL. Passed: the bench, gate simulation on the final
  netlists, coverage, mutants, equivalence, RTL match, LVS, power, SDC,
  constraints, exceptions. Failed: setup -40.9 ps (``result_ready`` to the
  merger's output clock gate), clock slew at TT 116.8 ps and port skew
  54.7 ps, routing markers on the trunk's own via stacks (Min_Area on M2 to
  M6, Cut_Short on V6), and three pending rows that now pass (the
  neighbours' hold, electrical slew and the conditioner's ``scan_out[1]``
  path), which sign-off asks to remove. Two more came from the flow and are
  mended since (below): ``grid`` (28 supply pins of the 14 trunk buffers on
  no net) and ``crossings`` (the top's ``scan_in`` ports into the
  partitions' chains, unlisted), and ``ir`` could not count the trunk
  buffers' current for the same loose pins.

Mended after the run
~~~~~~~~~~~~~~~~~~~~

- ``global_connect`` leaves do-not-touch instances alone, and the trunk's
  buffers are do-not-touch since the tree stage. The top's final stage now
  lifts the mark around the call and stops on any supply pin left on no
  net; on the r29 final database that test finds the 28 pins.
- The top's configuration lists the function-mode crossing from its
  ``scan_in`` ports into the partitions' chains (scheme ``other``), since
  ``scan_enable`` is held at 0 there.
- The top's final stage was run again from the r29 routed ECO database with
  that change (outside the build folder), and
  ``signoff run --only grid,crossings,power,ir`` on it passed grid,
  crossings and power (310.9 mW on the workload, ``reg_clk`` at 10 ns) and
  found a static drop of **0.53% (3.3 mV)**, against 2.0%, with the
  segmented partition supply pins; it then asked to remove the pending row
  of the top's drop. r28's estimate for whole pins was 3.20% and 3.35%.
- Flat timing failed each partition's input class at 50%, which holds only
  ``scan_in`` and ``scan_enable``, as carrying no timed path: function mode
  holds ``scan_enable`` at 0. That class is now noted, in function mode
  only, and every other class still fails without a timed pin. With that,
  every port budget passes; the conditioner's configuration inputs spend
  33.3% of the period against 35% (36.7% in r24, when the minimum input
  delay doubled their hold repair).
- ``make signoff`` ran the floorplan check on the final databases, where the
  filler cells count into utilization (99.6%); it now runs on the placed
  ones, where the specification defines utilization (lane 52.97%,
  conditioner 53.26%).

Own checks on r29: scan shift through every chain of every level on the
final netlists, four-state reset, the trunk check and the hand-off views
pass; ``check-targets`` passes utilization, channels, hold buffers, SLVT
and the tap spread (13.8 ps slow, 9.3 ps fast) and fails the flop skew
across the levels (135.6 ps at SS against 100 ps, from the conditioner's own
tree).

A bookkeeping slip: the conditioner's clock-tree stage ran a second time
after its route (a stale stage stamp), and its ``5_cts.odb`` in the build
folder is that second run's; the routed database was built from the first,
whose figures are above.
