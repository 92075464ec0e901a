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
