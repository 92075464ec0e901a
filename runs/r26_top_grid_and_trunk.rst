r26: the top's grid stacks, the routed trunk and the register tree's leaves
=========================================================================

The top was rebuilt from its grid to global route (``make top-grt``) on the
partition views of r24, with four changes that answer the failures of the
r24 sign-off.

Grid stacks
-----------

Each stack from a channel's M5 strap (0.12 um) to an M8 strap (1.0 um) was
sized by pdngen to the whole crossing, so its M6 pad was 1,000 nm tall. The
kit's M6 rules, run alone on the r24 stream, flagged every one of them::

   M6.W.2 11590
       polygon: (260.757,146.575;260.757,147.565;260.811,147.565;260.811,146.575)

The grid script (``flow/scripts/pdn_top.tcl``) now gives both M5 to M8
connections ``-max_rows 7`` at the 0.078 um cut pitch. pdngen then builds
``VIA56_7_1``, ``via6_7_..._7_1`` and ``via7_8_..._7_1`` arrays, whose M6
pad is 120 x 522 nm: within the 640 nm maximum, and no even multiple of the
32 nm minimum width.

Trunk
-----

In r24 the signal router took the west channel's trunk off M7 for 62 um. The
tree stage (``flow/scripts/cts_top.tcl``, ``tree_top.tcl``) now routes the
trunk itself, once its buffers are placed and held:

- Each trunk buffer is placed clear of the M5 straps, so that its pins' via
  stacks pass between the straps' own stacks to M8.
- Each of the seven trunk nets gets a spine at three times the minimum width
  (96 nm) on M6 where its pins spread wider than tall, on M7 otherwise, on a
  track clear of the supply vias, of every trunk pin and of the other spines.
  Branches at the minimum width run from the spine to a via stack on each
  pin, with a short M2 jog where a pin lies under a strap.
- The route is written as the net's wire, and the buffers and nets are
  ``dont_touch``.

Global route skips a net that has a wire, and its parasitic estimate then
gives that net no wire at all (``report_net``: 0.000 fF on
``clock_west_channel``, against 13.9 fF extracted), which made the taps look
48 ps early. The global-route stage therefore takes the trunk's wires off,
lets the router route and estimate the trunk, and writes the tree stage's
route back in place of its guides after the repairs. The detailed route
stage turns each trunk net into a special net with its wire as special
wires while it routes, and writes the wire back afterwards, so the signal
router routes around the trunk and leaves it where the tree stage put it.

A trial of the same routing procedure on the r24 clock tree database wrote::

   clock_west_channel: 12 vias, M6 1.2 um, M7 134.5 um
   clock_west_arms:    28 vias, M6 78.2 um, M7 7.9 um
   clock_south:        28 vias, M6 57.5 um, M7 2.4 um

Register tree
-------------

The top's register tree is built with ``configure_cts_characterization
-max_slew 60``, ``-sink_clustering_max_diameter 40`` and
``-repair_clock_nets``, so that no leaf drives a long wire.

Results
-------

Slow corner unless stated, from ``build/cda_top/reports/*_summary.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 global route
     - r26, hold margin 25 ps
     - r26, hold margin 15 ps
   * - Setup worst slack
     - -28.4 ps
     - +17.1 ps
     - +17.0 ps
   * - Hold worst slack, slow / fast
     - +29.4 / +10.0 ps
     - +46.3 / +14.8 ps
     - +39.0 / +14.8 ps
   * - Tap arrival spread, slow / fast
     - 0.5 / 0.6 ps
     - 0.6 / 0.7 ps
     - 0.6 / 0.7 ps
   * - Flop arrival across the levels, slow
     - 356.7 to 450.6 ps (skew 93.9 ps)
     - 352.6 to 446.5 ps (skew 93.9 ps)
     - 352.6 to 446.5 ps (skew 93.9 ps)
   * - Flop skew across the levels, fast
     - 70.7 ps
     - 70.9 ps
     - 70.9 ps
   * - Cells, cell area
     - 8,243, 1,263.8 um2
     - 9,921, 1,373.9 um2
     - 8,676, 1,283.2 um2
   * - Hold buffers
     - 6.80%
     - 16.09%
     - 10.15%
   * - Overflow
     - 0
     - 0
     - 0

Both r26 columns repair setup with a 15 ps margin. A hold margin of 25 ps
tripled the hold buffers. At 15 ps they take 10.15% of the cell area, just
over the 10% target, while the fast corner keeps 14.8 ps of hold slack. The
flow keeps 15 ps. The fast corner's worst hold slack did not move between
the two margins, so its last endpoint is limited by something other than
the margin, which was not examined.

The detailed route of the 15 ps database was started with the trunk held as
special wires (``drt: 7 trunk nets held as special wires``).

Kit rules on the global-route stream
------------------------------------

The 5_2_grt database (grid, cells and trunk, no signal wires yet) was
streamed with the kit's cells and checked with the kit's V5, M6, M7, V6 and
V7 rules alone (a copy of those sections of the kit's deck, run in scratch
space). Against the same rules on the r24 stream:

.. list-table::
   :header-rows: 1

   * - Rule
     - r24 final stream
     - r26 global-route stream
   * - M6.W.2
     - 11,590
     - 0
   * - M6.W.3
     - 24
     - 0
   * - M7.W.3
     - 10
     - 0
   * - V5.M6.AUX.2
     - 21
     - 8
   * - V6.M7.AUX.2
     - 30
     - 4
   * - V7.M8.AUX.2
     - 31
     - 25
   * - every other V5 to V7, M6 and M7 rule
     - 0
     - 0

The four V6.M7.AUX.2 markers are the vias that join the channel nets' M7
spines, where a single cut stands in the 96 nm wire. That class was already
in the r24 stream on the double-width trunk and is not among the failures of
its sign-off. Signal wires and the partitions' streams were not in this
check.

Not checked
-----------

The detailed route had not ended when this record was written, and the final
stage, the stream and the kit's DRC deck were not run on this flow, so the
DRC figures, ``make check-trunk``, ``make check-targets``, ``make
flat-timing`` and the clock pin slew at the typical corner have no new figure
from it. Whether the router
leaves the held trunk clean, and the grid stacks' DRC on a stream, are not
known yet.
