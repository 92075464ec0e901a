r39: the lane laid out again with the fit mend
==============================================

Commits ``e180ef2`` and ``fca8907`` change the lane's update pipeline to mend
two more cases of wrong records after a clamped index-0 sample (review rows
D2 and D3): repeats of the first weighted sample lost their weight, and a
weighted sample earlier than the first weighted one was fitted at
``d + 4096``. The conditioner's and the top's RTL are unchanged, so r39
builds only the lane from synthesis. The conditioner of r38 stands, and the
top is built on the new lane's views once they exist.

The lane is built with ``make lane-grt`` and then ``make lane-route`` in a
checkout of ``fca8907`` (``3e1a023`` for the route), at nice 5 beside r38's
lane ECO.

Area
----

The mend adds two 12x9 products and their alignment in stages 11 and 12, a
second delay line for the rebased intercept, sign handling of the elapsed
time and about 250 flops. The first version, with 16-bit operands in those
products (``e180ef2``), placed at 56.4%; with the top 12 bits of ``s`` and
``u2`` (``fca8907``, error figures unchanged) the area drops by 34 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - r38 (RTL of ``d1091c7``)
     - r39 (RTL of ``fca8907``)
   * - Synthesis
     - 49,605 cells, 6,675.5 um2
     - 51,952 cells, 6,985.1 um2
   * - Floorplan utilization
     - 53.2%
     - 55.6%
   * - Floorplan check after global placement (CI, 50% to 56%)
     - passed in CI of 745f645
     - 55.7%, pass
   * - Placed
     - 48,911 cells, 7,229.3 um2, 53.1%
     - 52,120 cells, 7,626.5 um2, 56.0%

The outline stays at the locked die-area goal of 17,351 um2
(140.616 x 123.390 um), fixed at the RTL freeze for 53%. The requirements'
53% would need about 18,300 um2 with this netlist, which the goal does not
allow, so the placed utilization of 53% within half a point is not met.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 134 s, 51,952 cells
   * - placement
     - setup -1.5 ps at ideal clocks, 52,120 cells, 56.0%
   * - clock tree
     - 339 s; before global route's repair, setup -141.5 ps at SS and hold
       -44.2 ps at FF, clock skew 142.3 ps at SS
   * - global route
     - overflow 0 after the first route; setup -111.6 ps at SS before the
       repair and -20.3 ps after it (16 endpoints, the worst at
       ``u_update.covariance_sum_10[73]``), 472 hold buffers with hold at
       -1.0 ps left at ``u_input.arrival[10]``; then signal 11 (below)

Global route crash
------------------

Both starts of the global-route stage ended in a segmentation fault in the
second ``repair_design``, the slew repair after the hold repair, at its
first iteration::

   [INFO RSZ-0032] Inserted 472 hold buffers.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     64584
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    5# drt::FlexPA::genPatternsGC(...)
    8# drt::FlexPA::genInstRowPattern(...)

The trace is the router's pin access for a row of instances, which the
stage set up with ``pin_access`` before its first route. The first start
(4,188 s) ran the stage as in r38; the second (3,690 s, ``c3e3ea0``)
legalized the hold buffers first and crashed at the same point, so the
unlegalized buffers are not the cause.

A trial of the stage without ``pin_access`` for the lane, in a scratch
build from the same tree, ran through in 2,940 s. The flow now leaves the
router's pin access out of the lane's global route (``421fafd``; the
conditioner keeps it), and the third start gave the trial's database byte
for byte:

.. list-table::
   :header-rows: 1

   * - Figure
     - 5_2_grt (third start, 2,733 s)
   * - Overflow
     - 0
   * - Setup at SS
     - -21.6 ps, TNS -104.2 ps (``u_update.block_distance_9[0]`` to
       ``u_update.covariance_sum_10[73]``, the covariance sums of stage 9)
   * - Hold at FF
     - -0.6 ps, TNS -0.7 ps
   * - Cells
     - 64,368, 8,862.4 um2, routed density 65.0%
   * - Hold buffers
     - 9,647, 703.3 um2, 7.94% of cell area

The conditioner's stages in the same build folder ran again from the
detailed route, whose settings changed with the lane's (``DRT_ROUNDS``),
and from the ECO, whose script changed (``ed68046``): both gave r38's
databases byte for byte (9,705 s and 87 s), so its final database, views
and sign-off of r38 stand.

Detailed route
--------------

``make lane-route`` in a checkout of ``e04a04d``, 12 threads, 30
iterations and no reroute round (``DRT_ROUNDS`` 0 for the lane): 9,179 s.
Violations after each iteration: 21,197, 5,155, 4,385, 731, 332, 153,
119, 101, 97, 94, 89, 66, 64, 64, 35, 32, 32, 83, 36, 32, 27, 26, 24, 24,
23, 23, 21, 21, 16, 15, 15 (r38: 18).

.. list-table::
   :header-rows: 1

   * - Figure
     - 5_3_drt
   * - Setup at SS
     - -29.6 ps, TNS -181.1 ps: ``hold$_SDFF_PP1_`` to
       ``u_state.g_bank[1].u_high/wdata_in[14]``, through a fanout tree of
       BUFx2 cells with 21 to 32 loads each (slews up to 142 ps), an AND2
       and two long-wire buffers
   * - Hold
     - +10.6 ps at SS; -4.9 ps at FF, TNS -18.3 ps
   * - Clock
     - latency 191.3 to 338.6 ps at SS (skew 147.3 ps)
   * - Router markers
     - 15, all but one at the north-east corner of
       ``u_state.g_bank[3].u_low`` (99.1, 33.9 um), the east end of the
       macro row: 4 against the steering blockages that the stage puts in
       the register files' east strips (3 there, 1 at ``g_bank[0].u_low``),
       2 against the macro's own obstruction, 4 shorts between signal nets
       on M2 to M5 within 0.2 um of the corner, and 5 spacing markers to VSS
       on M3 and M4 at (99.9, 35.9) and (102.8, 34.8 to 35.9)

ECO
---

``make lane-repair`` (ECO of ``6e1088a``: no reroute round on the lane,
15 route iterations): 3,904 s.

- Swaps: 4 clock cells for port-register skew, 20 to balance the
  registers' clock arrivals (238.2 to 338.6 ps at SS before, 247.2 to
  325.5 after), 138 cells to SLVT for setup, 39 slower twins for hold, 5
  more kept by trial, 1 clock cell for hold.
- One hold buffer, at ``u_input.arrival[15]`` (hold +0.9 ps, under half
  the 4 ps target, with 30.4 ps of setup slack).
- The route of its one net: the first attempt stopped after its second
  iteration with DRT-1231 on ``head_logval[14]$_DFFE_PP_/SI``, a pin that
  no edit touched (197 markers at that point); the second, with that
  net's wires taken off too, had 394 markers after iteration 0 and 206
  after its 15th (199 metal-spacing markers, mostly on M2, between
  gated-clock and clock nets and VDD or VSS, spread over the die). The
  router's first pass on a routed lane marks wires that the detailed route
  had left clean (r38's ECO route started at 305), and here the remaining
  iterations did not take them back out.
- After the ECO: setup -5.1 ps at SS, at ``u_input.arrival[15]``, the
  register that the hold buffer went to (its 30.4 ps of setup slack did
  not cover the buffer and its routed wire); hold +6.4 ps at SS and
  -1.1 ps at FF, at ``slot_ready``; 64,369 cells, SLVT 2.9% by count, hold
  buffers 7.94% of cell area. TNS at SS is -5.1 ps too, so after the
  swaps no other endpoint misses setup (-29.6 ps before the ECO).

Route repair
------------

The first start of the route repair was killed by the kernel for memory
(48 GB): its check ran on one window around all 206 markers, which was
the whole lane. The stage now checks a window about each marker in turn
(``8d3ee15``): run again on r39's ECO database it took 1,046 s, and its check
found 60 markers within 2 um of the route's 206 once the steering
blockages were off, so the stage stops there as it should.

Corner of the macro row
-----------------------

The lane's register files stand in one row on the south edge, each with
its pins on its west edge, and every layer the lane routes on but M5 is
blocked over them. Logic that drives their write data sits in the pocket
east of the row (x 101 to 140 um, y 0 to 34 um), and its nets to the
other macros and to the logic north of the row turn at the row's
north-east corner, where the routes of r38 and r39 left their markers.
In r39's detailed route, the cell area whose centres lie in a window is
79% of the window beside the corner (x 101 to 106 um, y 28 to 34 um) and
66% north of it (x 99 to 104 um, y 34 to 40 um, the macro's 2 um halo
included), against a routed density of 65.0% over the lane.

A trial in a scratch build puts soft placement blockages, 4 um wide, east
of that macro's halo along the row's height and north of its corner. It
keeps the rows, so the floorplan utilization stays 55.6%. After global
placement, the cell density beside the corner falls from 63% to 9%
(x 101 to 106 um, y 28 to 34 um) and north of it from 50% to 22%
(x 99 to 104 um, y 34 to 40 um). Hard blockages failed the placement
check on the taps and end caps in the rows under them.

The lane's floorplan takes these blockages from ``8f7d066``. Built with it
from r39's synthesis to global route (scratch build, the stages of
``8f7d066``), the lane gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - r39
     - With the corner blockages
   * - Clock tree: setup at SS after its repair
     - +2.8 ps
     - -15.2 ps
   * - Global route: overflow
     - 0
     - 0
   * - Global route: setup at SS
     - -21.6 ps, TNS -104.2 ps
     - -32.1 ps, TNS -657.0 ps (``u_update.u_vs.product[20]`` to
       ``u_update.u_wait_late.g_stage[0].q[44]``, from the product of
       ``v`` and ``s`` into the update's delay line)
   * - Global route: hold at FF
     - -0.6 ps
     - +2.6 ps
   * - Cells
     - 64,368, 8,862.4 um2, 65.0%
     - 63,617, 8,803.5 um2, 64.6%
   * - Hold buffers
     - 7.94% of cell area
     - 7.46%

Its setup misses by more, over more endpoints, on update paths away from
the corner; in r39 the ECO's swaps alone closed -29.6 ps after the
detailed route. It is not routed in detail yet.

Not closed
----------

r39's lane ends here: its ECO route left 206 markers, its detailed route
15, and setup (-5.1 ps) and hold at FF (-1.1 ps) are not met. The lane is
not signed off and the top is not built on it.
