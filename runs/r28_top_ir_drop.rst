r28: the top's M8 and M9 grid and bump pads for static IR drop
================================================================

Sign-off of r25 found the top's static drop at 9.11% on VDD and 10.79% on
VSS, against the specification's 2.0% for the top, at 324.6 mW on the
workload::

   fail drop/VDD: 9.1108 % (at most 2), 57.4 mV at u_conditioner (175.08, 140.584)
   fail drop/VSS: 10.785 % (at most 2), 67.9 mV at u_lane1 (278.64, 73.885)

Cause
-----

Sign-off's solver gives each partition instance its own run's power and
feeds it at the midpoint of every rectangle of the partition's supply pins.
Those pins are 0.12 um M5 straps that run the block's full height (47 a rail
in a lane, 16 in the conditioner), so the whole current of a partition
enters the top's grid along its mid-row: 111 mA across a lane and 67 mA
across the 47 um wide conditioner, about 4.2 mA a pin. The solver's current
file of r25 shows it, with every M5 pin of lane 1 carrying about 1 mA each
way from y = 73.887 um to the nearest M8 straps. From there the r24 grid
took the current along one 1.0 um M8 strap to M9 straps 40 um apart for
each rail, 1.6 um wide (0.25 ohm/um at sign-off's 0.401 ohm a square), and
then to a single 1.6 um feed point at each bump.

Method
------

Every figure below except the r25 row is an estimate from OpenROAD's
``analyze_power_grid`` in a scratch session: sign-off's layer and via
resistances, its instance powers from ``power/instances.tsv`` of r25 (the
partitions at 69.92 mW and 42.12 mW), and the feed points of the
configuration, each as a 1.6 um square on M9 as sign-off makes them. On the
r24 ``6_final.odb`` with the r24 points it gave 9.11% and 10.79%, as
sign-off did, and 9.09% and 10.78% on a ``3_pdn.odb`` built again from the
r24 script. Grid variants were built as ``3_pdn.odb`` from the top's
floorplan of r24, without the top's cells. Setting one group of layers to
almost no resistance showed where the drop sits.

Fix
---

- M8 straps are 2.0 um wide, the deck's maximum, 1.0 um apart. The kit's
  deck, run on a test layout, flags M8.S.8 between long straps 0.3, 0.5 and
  0.7 um apart (the r24 spacing) and passes 1.0 um. The pair pitch (6.063 um)
  and offset are derived from the placed partitions, so that one VSS and VDD
  pair straddles each partition mid-row (73.887, 140.577 and 207.273 um) and
  the M5 pins reach M8 within 0.5 um of their feed. The grid stops if a
  mid-row falls more than 0.05 um off its pair, which a 0.5 um shift of the
  offset showed.
- M9 straps are 2.0 um wide at 6.0 um for each rail, 1.0 um apart.
- Bumps stay where they were (rows 40 um apart, VSS and VDD 20 um apart along
  a row). Each bump now has a 12 um square pad, which covers one or two M9
  straps of its rail, and feeds them at points 1.6 um apart over the pad's
  height: 784 points for VDD, 735 for VSS, written by
  ``flow/scripts/bump_sources.tcl`` from the top's ``3_pdn.odb``.

The M5 to M8 via stacks and the M8 to M9 connection are unchanged.

.. list-table:: Worst static drop, VDD / VSS (estimates unless named)
   :header-rows: 1

   * - Grid and feed
     - Drop
   * - r24 grid, one point a bump (sign-off, r25)
     - 9.11% / 10.79%
   * - M9 2.0 um at 8 um, one point a bump
     - 6.70% / 5.50%
   * - M9 2.0 um at 8 um, 12 um pads
     - 5.46% / 4.42%
   * - and M8 1.0 um pairs at the mid-rows, 0.7 um apart
     - 4.00% / 4.20%
   * - and M8 2.0 um, 0.7 um apart
     - 3.23% / 3.43%
   * - M8 1.0 um, 1.0 um apart, bump rows 20 um apart
     - 3.79% / 3.89%
   * - M8 2.0 um, 1.0 um apart, bump rows 20 um apart
     - 3.22% / 3.44%
   * - This grid: M8 2.0 um, 1.0 um apart, M9 2.0 um at 6 um, 12 um pads
     - 3.20% / 3.35%
   * - This grid, bump rows 20 um apart (not adopted)
     - 2.98% / 3.18%

On the new ``4_place.odb`` with the top's cells placed, the estimate is the
same, 3.20% (20.2 mV) and 3.35% (21.1 mV), both at the conditioner's
mid-row. The south lanes see 15.7 mV and 16.0 mV, and the top's own cells
at most 3.0 mV on either rail, against 27.7 mV and 36.1 mV in r25. Global
placement and placement of the top ran through on the new grid (setup WNS
0.0 ps at placement).

Open
----

The top still misses 2.0% by the estimate. With the new grid, the parts of
the drop at the conditioner are:

.. list-table:: Estimated drop with one part made ideal, VDD / VSS
   :header-rows: 1

   * - Ideal part
     - Drop
   * - none
     - 3.20% / 3.35%
   * - M8, M9 and their vias
     - 2.32% / 2.59%
   * - M5 to M8 via stacks (V5 to V7, M6 and M7)
     - 2.15% / 1.94%
   * - M5 (the partitions' pins)
     - 0.21% / 0.22%

Most of what is left lies in the 0.5 um of M5 pin between the mid-row and
its M8 strap and in the stacks above it. No M8 and M9 layout removes it, and
a denser bump array gained only 0.2%. Closing the top needs more cuts in
each M5 to M8 stack, or partition supply pins split into segments so that
the solver spreads their current. A stack narrowed to the 0.64 um M6 width
limit without more cuts would raise the drop, which was not estimated.

Not run: the top beyond placement on the new grid, so no sign-off figure,
DRC or routing result exists for it. A ``signoff run --only power,ir`` on
the placed database stopped, as it must, on
``extraction found no routed net``. The 2.0 um M8 straps make the M6 and M7
pads of the existing stacks 2.0 um tall, which adds to the M6.W.2 markers
until the stacks change.
