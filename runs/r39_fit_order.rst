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

Still to come: the lane's detailed route (without reroute rounds), ECO,
route repair, final stage, views and sign-off, then the top. r38's lane
showed what the ECO has to meet here: the input registers' hold at FF, and
router markers at the east edge of ``u_state.g_bank[3].u_low``.
