r40: outlines at 53% for the frozen RTL
=======================================

The fit mends of ``bd46abb`` freeze the RTL again. The lane's outline of
r39 was the earlier die-area goal of 17,351 um2, in which the mended lane
placed at 56.0%. The specification's die-area goals are now 18,600 um2 for
the lane and 99,600 um2 for the top, so r40 derives every outline again from
the placed areas of the frozen RTL at 53%.

The build is a scratch build folder with the stages of the working tree
on top of ``bd46abb``, at 4 threads a stage and nice 5.

Outlines
--------

The lane's row area is its core less the band of the register-file row
(3,597 um2), and the placed area at 53% fixes it. The conditioner's column
is as tall as two lanes and the 10 um channel between them, so its width
follows from its die-area goal of 12,147 um2 once the lane's height is known,
and the top die follows from both with the channels and the south strip.
The lane's height was chosen by bisection so that the die comes out at 1.3
to 1, on the site and row grid.

.. list-table::
   :header-rows: 1

   * - Level
     - r39
     - r40
   * - Lane die
     - 140.616 x 123.390 um (17,351 um2)
     - 130.032 x 115.830 um (15,061 um2)
   * - Lane core
     - 140.184 x 122.850 um
     - 129.600 x 115.290 um, row area 11,344.6 um2
   * - Conditioner die
     - 47.304 x 256.770 um (12,146 um2)
     - 50.220 x 241.650 um (12,136 um2)
   * - Top die (from the floorplan rules)
     - 349.1 x 269.5 um (94,081 um2)
     - 330.8 x 254.3 um (84,123 um2), 1.30 to 1

The lane's die is smaller than in r39 because its cells are: the
Welford update of ``bd46abb`` synthesizes to 5,524 um2 against r39's
6,985 um2.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Conditioner
   * - Synthesis
     - 41,011 cells, 5,524.3 um2 (123 s)
     - 28,343 cells, 4,016.3 um2 (RTL unchanged)
   * - Floorplan utilization
     - 53.0%
     - 53.2%
   * - Placed
     - 40,886 cells, 6,025.2 um2, 53.1%
     - 28,347 cells, 4,555.2 um2, 53.4%
   * - Setup at placement (ideal clocks)
     - -0.3 ps
     - +3.5 ps

Both partitions place within half a point of 53%.

Lane global route
-----------------

The first global route (tree 260 s, global route 1,752 s) ended with
overflow 0 and these figures::

   grt: slow setup wns -3.4 ps, tns -3.7 ps, worst slack -3.4 ps
   grt: fast hold worst slack -9.3 ps, tns -127.8 ps
   grt: slow clock latency 237.4 to 411.7 ps, skew 174.3 ps
   grt: cells 50661 (flops 6694, clock gates 42, buffers 11462, clock buffers 759, taps 1662 apart)
   grt: hold buffers 7700, 561.3 um2, 8.00% of cell area

The hold repair ran before the second slew repair and stopped at -6.9 ps
(RSZ-0064) on input-port paths into ``u_input.arrival`` and
``slot_ready``. The input delays count from the register nearest the mean
clock arrival, a flop on a gated branch of the update (about 160 ps at
FF), while the input registers sit behind the arrival clock gate, its
delay buffers and three port-skew buffers (about 212 ps at FF). At placement
parasitics the 18 input registers that miss hold at FF by up to 7.7 ps keep
20 to 34 ps of setup at SS, so a hold repair with a smaller share of that
setup can close them. The second slew repair then left the delay line of
the weighted means (``u_update.mean``) up to 10.5 ps short of hold at FF,
with some 770 ps of setup to spare.

The global-route stage now repairs the lane's hold once more after the
second slew repair, keeping 10 ps of setup, and routes the new buffers
incrementally.

Conditioner
-----------

The conditioner's tree and global route ran once (112 s and 868 s). Its
global route ran again for the lane's change of the stage's script and gave
the same database byte for byte. Detailed route (4,489 s), ECO (67 s),
final stage and stream followed, and the views were written one corner a
session::

   final: slow setup wns 0.0 ps, tns 0.0 ps, worst slack 16.3 ps
   final: fast hold worst slack 4.1 ps, tns 0.0 ps
   final: cell area 5168.9 um2, utilization 60.6%
   final: hold buffers 2161, 157.5 um2, 3.05% of cell area
   final: router violations 0

``signoff run signoff/cda_conditioner.toml -j 3 --record``::

   SIGNOFF PASS cda_conditioner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup, SS
     - +16.3 ps
   * - Hold, FF
     - +4.1 ps
   * - Clock-pin slew, TT
     - 48.0 ps
   * - Port-register skew, SS
     - 17.9 ps
   * - Static IR drop
     - 0.25% VDD, 0.25% VSS
   * - Power (SS, workload)
     - 42.2 mW
   * - DRC, LVS
     - 0 markers, 0 shorts and 0 opens
   * - Mutants, own draw
     - 29 of 30, 20 of 20

The second start of the lane's global route (2,298 s) with the added hold
repair::

   grt: slow setup wns -3.4 ps, tns -3.7 ps, worst slack -3.4 ps
   grt: fast hold worst slack -6.9 ps, tns -73.1 ps
   grt: cells 50850 (flops 6694, clock gates 42, buffers 11651, clock buffers 759, taps 1662 apart)
   grt: hold buffers 7889, 575.1 um2, 8.18% of cell area
   grt: overflow 0

The repair inserted 189 hold buffers and cleared the delay line of the
means, and stopped at -6.9 ps (RSZ-0064) on twelve input registers behind
the arrival clock gate and on ``slot_ready``. Two of those registers,
``u_input.arrival[14]`` and ``[6]``, miss setup at SS and hold at FF at
once. In the SS path the reference flop's clock arrives at 320.4 ps through
its gated branch, and the register's at about 300 ps through the arrival
gate's four delay buffers and three port-skew buffers (``BUFx12f`` in LVT);
at FF the same branches give 160.1 and 211.8 ps. The gated branch of the
reference (an ``ICGx2`` driving its tree, then ``clock_split`` and a leaf
buffer) slows by a factor of 2.0 from FF to SS, the arrival gate's buffer
chain by 1.6, so no data delay meets both corners there.

Swap trials on the global-route database, each in a session of its own
(placement parasitics), timed the input registers, ``slot_ready``,
``u_input.arrival_valid`` and the gate's enable:

.. list-table::
   :header-rows: 1

   * - Swap
     - Worst hold, FF
     - Worst setup, SS
     - Gate enable setup, SS
   * - none
     - -7.7 ps (18 pins)
     - -2.9 ps
     - +10.9 ps
   * - port-skew buffers to RVT
     - -8.3 ps (22 pins)
     - -2.9 ps
     - +19.1 ps
   * - gate tree to SLVT
     - -3.7 ps (1 pin)
     - -12.9 ps (23 pins)
     - +10.9 ps
   * - feed chain to RVT
     - -7.1 ps (16 pins)
     - -2.9 ps
     - +25.1 ps
   * - feed chain to RVT, gate tree to SLVT
     - -3.7 ps (``slot_ready`` alone)
     - -2.9 ps (``u_input.arrival_valid``)
     - +22.4 ps

The last row is the routed ECO's new swap (``eco_gate_window`` in
``flow/scripts/eco_route.tcl``): the five single-fanout buffers ahead of
the gate to RVT and its five tree buffers to SLVT, kept only if the worst
slack at the gate's pins improves and the design's does not fall below it.
It brings every register behind the gate to +1.7 ps of hold and -1.0 ps of
setup there. ``slot_ready`` and ``u_input.arrival_valid`` are on the main
tree and are left to the ECO's other swaps. The ECO was not run on a routed
lane in r40.

Lane detailed route
-------------------

The detailed route (12 threads, 30 iterations) started from the second
global route. Its violations by iteration fell slowly after the first
passes, and from iteration 9 on each pass used little more than one core
(cpu time 12:05 for 9:28 elapsed at iteration 19)::

   iteration   0      1     2     3     4     5     6     7    8    9
   violations  18868  5378  4776  2150  1635  1350  1212  1052  927  848
   iteration   10   11   12   13   14   15   16   17   18   19
   violations  583  432  266  265  224  222  209  220  168  162

   Viol/Layer          M2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      5      0      4      0
   EOL                  8      5      0      6      0      2
   Metal Spacing        4     26      0      7      0      2
   Short               11      5      0      7      0      0
   eolKeepOut          24     13      0     27      0      6

r39's lane, with more cells at a higher density in the earlier outline,
ended with 15 markers after its 30 iterations. This route was stopped at
iteration 20, after 3 h 28 min, since its remaining passes of some ten
minutes each, the ECO, the lane's sign-off and the top could not have
finished in the build's time. Its marker positions, the ECO, the final
stage and the lane's views are therefore not in r40.

Top on provisional views
------------------------

To find faults of the new die before the lane is final, the top was built
to global route in a build folder of its own, on the conditioner's final
views and lane views written from the lane's placed database (ideal clocks,
``ABSTRACT_STAGE=4_place``). The grid stage stopped at first::

   pdn: M8 straps 2.0 um wide, 1.0 um apart, pairs at 6.291 um
   Error: pdn.tcl, 28 pdn: a VDD pin segment of u_conditioner ends at y = 66.324 um, 0.008 um from an M8 strap of its net

The top's M8 pair pitch follows the lanes' mid-rows, 6.291 um with the new
lane height, while the abstracts still split the partitions' supply pins at
r37's 6.063 um. With the pitch in ``flow/scripts/abstract.tcl`` set to
6.291 um the grid passes (7,938 segment boundaries, each at least 0.494 um
from a strap of its net). The bump feed points of ``signoff/cda_top.toml``
were written again from that grid: 48 bumps a rail, all inside the die
(``flow/scripts/bump_sources.tcl`` now reads the die's size).

The top's outline came out at 330.804 x 254.340 um (core 330.372 x 253.800
um, 1.30 to 1), with channels of 10.032 and 9.996 um, a lane-row channel of
9.996 um and a south strip of 11.922 um. Its global route had overflow 0;
its timing is not judged here, since the lane views carry no clock tree.

.. figure:: ../doc/images/lane_placed.png

   The lane of r40 after placement (``scripts/layout_png.py`` on the DEF
   of ``4_place.odb``): the register-file row in the south-west band, the
   slot and result pins on the east edge.
