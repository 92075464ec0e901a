r27: partition closure
======================

Both partitions were rebuilt from the floorplan with the changes below,
each judged at the clock tree or global route before detailed routing.

Hold buffers on the scan path
-----------------------------

The conditioner's hold buffers were 9.08% of its cell area in r13. Their
loads, counted on the clock-tree database, were almost all scan inputs::

   SDFHx1:SI    4287 buffers   312.5 um2
   SDFHx1:D      266 buffers    19.4 um2

The chains were stitched in one serpentine by location, so 5,563 of the
7,235 steps went from one clock gate's branch to another, and 4,272 of those
steps needed hold buffers. Of the 1,672 steps under one gate, 13 did. Gated
and free branches arrive up to 100 ps apart, and hold in shift mode sees the
same tree. ``scan_stitch.tcl`` now orders each chain gate by gate, each
gate's flops in a serpentine and the gates in a serpentine of their
centres. The chains grow from 20.9 to 35.0 mm of wire in the conditioner.

Slew after detailed route
-------------------------

In r13 the lane had 105 pins over 320 ps after detailed route, on a 98-pin
write-data net and on nets that pass the register-file row, and
``scan_out[0]`` of each partition had no port buffer. The flow now buffers
every output port that a logic cell drives right after stitching, bounds
fanout at 32 in repair, keeps 30% of slew margin at global route and
repairs slew again after setup and hold repair. The first detailed route of
this run left only the scan-enable tree over the limit (42 pins up to
362 ps), because case analysis holds that net constant in function mode and
repair at global route skipped it. The global route stage now lifts the case
for its slew repairs and keeps 15 ps of setup margin, since the lane came out
6 ps worse after detailed route than at global route.

Clock slew and the conditioner's channels
-----------------------------------------

Gated leaf nets stretched up to 66 um along the conditioner's column and
reached 123 ps of clock slew at TT in r13. Every clock net that spans more
than 45 um is now split between its buffer and a copy of it, placed among
the far half of its sinks. On placement estimates the worst clock pin falls
from 75 to 66 ps.

With the longer chains, the conditioner's first global route overflowed 34
times at the mouth of the channel between the lower tables, where cells sat
at 50% density. A soft blockage of 40% density over each channel between
tables took them to 21 to 25%, and the first route then had no overflow.

Options that were tried and not kept:

- a placement density of 0.58 in place of 0.65 for the lane (more repair
  buffers, 2,423 against 2,030, and -4.9 ps after the tree);
- a clock-tree slew target and sink clustering diameter
  (``configure_cts_characterization -max_slew 50``,
  ``-sink_clustering_max_diameter 20``), which left the worst clock pin
  where it was;
- ``repair_clock_nets -max_wire_length 25``, which mended the slew but
  raised the port-register skew estimate from 26 to 116 ps;
- splitting leaf nets only, which left 13 clock pins over 60 ps;
- 0.2 um routing blockages on M2 to M4 along the register files' edges
  without pins, meant for the M4 short of r13, which made the lane's global
  route overflow 94 times at the macro edges. Detailed route now instead
  routes the nets of any violation left once more from their global route.

.. list-table:: Figures by stage (slow setup, fast hold)
   :header-rows: 1

   * - Figure
     - Lane r13
     - Lane r27
     - Conditioner r13
     - Conditioner r27
   * - Hold buffers after the tree
     - 5.4%
     - 2.32%
     - 8.54%
     - 1.71%
   * - Global route overflow
     - 0
     - 0
     - 0
     - 0 (34 before the channel blockages)
   * - Global route setup / hold
     - -2.4 / +9.9 ps
     - -6.5 / +8.8 ps
     - +13.4 / +6.7 ps
     - +5.5 / +10.0 ps
   * - Detailed route violations
     - 1 (M4 short)
     - 0
     - 0
     - 0
   * - Final setup / hold (flow, extracted)
     - +5.0 / +0.5 ps
     - +7.6 / -2.2 ps
     - +15.7 / +4.8 ps
     - +16.5 / +8.1 ps
   * - Slew misses after the ECO (flow)
     - 105
     - 0
     - 4
     - 0
   * - Hold buffers, final
     - 5.66%
     - 2.49%
     - 9.08%
     - 1.79%
   * - Cells, cell area, final
     - 58,030, 8,188.1 um2
     - 55,606, 8,129.5 um2
     - 36,167, 5,330.2 um2
     - 31,673, 5,083.6 um2

The lane's final database misses hold at FF by 2.2 ps on 5 of 16,301
endpoints (6.6 ps in all), on steps of the update's delay pipeline whose
launch and capture hang under two different clock gates. A trial ECO that
swapped the data cells of those paths to their RVT twins, on the same
outline, mended 2 of them (-4.5 ps in all) with 10 ps of setup kept. It is
not in the flow, because the partitions had already been signed off and the
remaining endpoints need a delay cell, and so the router.

The partitions' sign-off runs on these final databases are recorded in
``runs/signoff.csv`` and summed up below.
