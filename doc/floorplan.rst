The floorplan follows the data flow. Samples and results enter and leave on
the south edge, the conditioner stands as a column at the die's centre, and
the four lanes sit at the corners with their data pins facing it. The
scripts (``flow/scripts/floorplan_*.tcl``) find every macro and pin by query.
The partitions' outlines were derived from the placed area of the frozen
RTL at 53% utilization, within the specification's die-area goals, so that
the die comes out near 1.3 to 1 (``runs/r40_lane_outline.rst``). The
floorplan check holds the placed utilization to 53% within half a point.

Lane
  The eight ``fakeregfile_128x64`` macros stand in one row along the lane's
  south edge, R0, with a 4 um keep-out to the west of each for its pins. The
  slot, result, configuration and scan pins are on the lane's own east edge,
  which faces the conditioner, and the clock pin is at the middle of the
  north edge, which faces the channel between the lane rows. The lane's
  shape was solved from its own placed area and the conditioner's column,
  so that the die comes out at 1.3 to 1. It is 130.032 x 115.830 um (core
  129.600 x 115.290 um, 15,061 um2), with the macro row in a 100.9 x 35.6 um
  band and its 209 signal pins at about 0.38 um pitch.

Conditioner
  Two ``fakeram_256x64`` tables stand against the west edge and two against
  the east edge, at the lower and upper quarters, facing inward. The middle
  of each edge is left free for the slot outputs towards the lanes and the
  clock pin, at mid-height of the west edge. The ``cfg_*``, ``rst_n`` and
  scan pins are on the west edge below the lower table, because beside the
  192 sample pins on the south edge they would stand 0.16 um apart. The
  column is exactly as tall as two lanes and the channel between them, and
  as wide as the specification's die-area goal of 12,147 um2 allows on the
  site grid: 50.220 x 241.650 um (core 49.788 um wide, 12,136 um2).

Top
  ``u_lane0`` is placed south-west (R0), ``u_lane1`` south-east (MY),
  ``u_lane2`` north-west (MX) and ``u_lane3`` north-east (R180), so that
  every lane's east edge faces the conditioner. The channels between the
  conditioner and the lanes and between the lane rows are 10 um wide, and a
  12 um strip runs along the south edge. The top's own logic and the clock
  tree's buffers go only in these channels. The south pins are in the hub's
  order, west to east: ``result_ready``, ``result_valid``,
  ``result_data[0]`` to ``[63]``, ``rst_n``, ``clk``, ``sample_valid``,
  ``sample_ready``, ``sample_data[0]`` to ``[191]``, with ``clk`` on the
  die's vertical centre line. The register port and the scan pins are on the
  west edge. With these partitions the rules give a die of 330.8 x 254.3 um
  (1.30 to 1). The south pins are on M7 and the west pins on M6, and the
  partitions are placed so that their pins land on the top's M4 and M5
  tracks.

Routing uses M1 to M5 in the partitions, with their supply pins on M5, and M1
to M7 at the top, with power on M8 and M9.

``scripts/check_floorplan.tcl`` holds each placed level to these rules
(utilization, keep-outs, pin sides and order, macro orientation, routing
layers and scan chains). CI runs it on the lane after global placement,
together with bad databases that it must reject.
