r20 to r23: top clock H-tree, global route and detailed route
=============================================================

The top's clock tree stage (``make top-cts``, ``flow/scripts/cts_top.tcl``)
builds the H-tree by script on the placed top of run r07. A ``BUFx24`` root
stands at the south clock pin (x 174.54 um). It drives the south trunk on M6
to a foot buffer in each vertical channel (x 145.86 and 203.17 um), each foot
drives M7 north to a corner buffer in the lane-row channel (y 140.58 um), and
each corner drives M6 to a branch buffer midway between the lanes' clock pins
and the conditioner column, so that the arm to the lanes and the arm to the
column are equally long. The west column arm taps the conditioner's clock pin,
and the east one ends on a dummy tap of the same cell. Each lane has its own
tap beside its clock pin. The seven trunk nets carry a non-default rule of
double width and spacing on M6 and M7. A sixth branch starts at the root and
feeds the top's own tree. Delay stages are added to it until the top's
registers meet the partitions' mean flop arrival, which the stage takes as
each partition's tap arrival plus the midpoint of its timing model's shortest
and longest clock tree path.

The top's own trees (58 free flops, 27 clock gates with 1,581 flops behind
them, and the ``reg_clk`` domain) are built by the stock builder before the
trunk is joined to the clock pin. Built after the trunk with ``-clk_nets`` on
the top tap and every gated net, the trees behind the gates were not balanced
against the free flops. Late arrivals at the top's flops (slow corner,
placement parasitics, clock wires on M6) were:

.. list-table::
   :header-rows: 1

   * - Tree of the top's registers
     - Earliest flop
     - Latest flop
     - Spread
   * - ``-clk_nets`` below the tap, after the trunk
     - 248 ps (``conditioner_valid``)
     - 373 ps (``result_data[13]``)
     - 125 ps
   * - stock builder, before the trunk is joined
     - 320 ps
     - 381 ps
     - 60 ps

Placed views
------------

The partitions' views in ``build/`` are still written from their placed
databases, which have no clock tree. Their clock pins carry the whole clock
net as pin load (164.8 fF for a lane and 475.9 fF for the conditioner, slow
corner), and their shortest clock tree path is 0 ps. The stage therefore sizes
each tap for its load from ``BUFx8`` to ``BUFx24`` (the lanes take ``BUFx8``,
the conditioner ``BUFx24``), and it counts a partition without a tree at its
tap. The trunk itself is balanced. At global route the six tap inputs arrive
within 0.6 ps of each other::

   clock_tap_u_lane0/A          slow  145.2 fast   92.7
   clock_tap_u_conditioner/A    slow  145.0 fast   92.6
   clock_tap_dummy/A            slow  145.6 fast   93.2
   clock_tap_u_lane1/A          slow  145.5 fast   93.1

Behind the taps, the 476 fF pin of the conditioner arrives 60 ps after the
lanes. The tap spread, flop skew and insertion delay below are therefore not
the design's figures. Flop skew and insertion delay across the levels are not
known from these views at all, and the stage says so.

To see the tree with real views, the same stage was run once (r21) outside
the build (the views written from the conditioner's ``6_final.odb`` with its
SPEF, and from the lane's ``5_2_grt.odb`` with global-route parasitics, into a
scratch folder). The clock pins then carry 7.7 fF and 15.2 fF, and the
models' clock paths run from 183 to 277 ps (conditioner) and 202 to 271 ps
(lane) at the slow corner::

   cts: taps arrive 176.6 to 178.6 ps at the slow corner, spread 2.1 ps
   cts: 3 delay stages, top registers +1.7 ps from the partitions' mean arrival at the slow corner
   cts: slow flop arrival across the levels 374.0 to 467.9 ps (insertion 467.9 ps, skew 93.9 ps)
   cts: fast flop arrival across the levels 229.3 to 311.1 ps (insertion 311.1 ps, skew 81.7 ps)
   cts: hold buffers 1135, 82.7 um2, 6.69% of cell area

Most of that skew lies inside the partitions (the lane's model alone spans
69 ps). This trial was at the clock tree stage only, and its figures are
estimates on placement parasitics.

Partition outputs
-----------------

The worst setup paths ran from a partition's scan output to its pin on the
west edge. A lane drives its outputs from small cells (the model's
``scan_out[0]`` arc rises 434 ps at 0.7 fF and 555 ps at 23 fF), and the
repair does not buffer a net at a partition's pin, so ``u_lane3/scan_out[0]``
drove 21.9 fF of wire with 568 ps. The stage now puts a ``BUFx4`` beside
every partition output whose net leaves the channel (542 of them). On the
preview views the worst setup slack at the clock tree stage rose from
-76.7 ps to -36.5 ps, and on the placed views at global route from -34.8 ps to
-24.5 ps.

Global route
------------

The top's global route (``make top-grt``, ``flow/scripts/global_route_top.tcl``)
first reached no clean route. Over the conditioner, M6 is the only horizontal
layer, and the vias from the partitions' M5 supply pins to the M8 straps take
its tracks under every M8 strap, every 2.976 um. Trial routes with 25% of
every layer held back ended in congestion after 30 iterations (GRT-0116), and
with 10% on M3 to M7 the total overflow was still 189 after 10 iterations.
All 167 reported gcells were horizontal, 153 of them over the conditioner::

   violation type: Horizontal congestion
           srcs: net:cfg_rdata\[79\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (164.1600, 83.2200) - (164.7300, 83.7900) on Layer -

The stage now reads the constraints before routing, so that the router finds
the 321 clock nets and keeps the non-leaf ones on M6 and M7, keeps 25% of M2
and 10% of M3 to M5 back and leaves M6 and M7 whole. The first route then had
no overflow after 17 extra iterations (79 s). These changes were made together,
so their shares are not known. The stage stops if a trunk net runs below M6
anywhere but at its buffers' pins.

Results
-------

Figures are from ``build/cda_top/reports/*_summary.txt``, slow corner unless
stated, on the placed views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree built
     - r20 clock tree stage
     - r22 global route
   * - Setup WNS / TNS
     - -112.0 / -454.3 ps
     - -59.4 / -64.2 ps
     - -24.5 / -24.5 ps
   * - Hold worst slack, slow / fast
     - -38.0 / -32.9 ps
     - +25.2 / +7.4 ps
     - +30.6 / +9.9 ps
   * - Tap arrival spread, slow / fast
     - 34.4 / 47.5 ps
     - 34.4 / 47.5 ps
     - 60.7 / 70.1 ps
   * - Top registers against the partitions' mean
     - +9.3 ps
     - +7.5 ps
     - +29.7 ps
   * - Top register clock latency
     - 255.6 to 358.3 ps
     - 254.3 to 354.9 ps
     - 264.6 to 378.7 ps
   * - Overflow
     -
     -
     - 0
   * - Cells / cell area
     - 6,357 / 1,096.6 um2
     - 8,513 / 1,271.0 um2
     - 9,100 / 1,329.0 um2
   * - Hold buffers
     - 0
     - 1,618 (9.28%)
     - 2,002 (10.98%)

At global route the one setup miss is ``u_conditioner`` to ``scan_out[1]``,
whose model arc carries 278 ps behind a tap that arrives 60 ps late on the
placed view. The hold buffers end at 807 merger FIFO data pins behind the
lanes' results, 401 scan inputs, 172 of the conditioner's ``sample_data``
pins and 434 buffer and inverter inputs. The placed lane view puts its
results 107 ps after its clock pin (no tree latency), so the merger's flops
must wait for them. On the preview views the share was 6.69%.

Detailed route
--------------

The first detailed route of the r22 database (``make top-route``,
``flow/scripts/detail_route_top.tcl``, 4 threads, 8.7 GB) ended clean after
about 40 minutes, but the stage's check of the trunk's layers stopped it::

   [INFO DRT-0198] Complete detail routing.
   drt: 0 violations after detailed route
   drt: trunk net clock_west_arms: M2 0.4 um, M3 0.2 um, M4 0.3 um, M5 0.5 um, M6 77.9 um, M7 7.2 um
   drt: trunk net clock_west_row: M5 0.1 um, M4 0.4 um, M3 0.3 um, M6 36.0 um
   Error: detail_route_top.tcl, 45 drt: trunk net clock_west_channel has 38.496 um of wire on M5

Its global route had kept the net on M7 (134 um of M7 guide). The stage now
blocks M5 in a 0.6 um band along each upright trunk net while it routes, and
lifts the band before the database is written. A failed check keeps the routed
database as ``5_3_drt_failed.odb``, because make deletes the stage's output.
An earlier route of the same database had been killed for memory while the
partitions' detailed routes ran beside it. The next route (r23) ended after
19 minutes in its second iteration, at 6,633 violations after the first, with
no error from the tool, when the machine had about 2.4 GB of memory free. A
later route of the same database with the same script reached 40% of its
second iteration (5,054 violations) in 7 minutes and was still there 34 minutes
later, so the M5 bands may leave the router a region that it cannot clear.
That route was not judged. Final views, the top's stream and extracted
timing have not been produced from this flow yet.

The stream step was run once with the lane's stream missing and stopped as it
should::

   gds: build/cda_lane/6_final.gds is missing, and the top's stream must hold every partition

Not checked
-----------

Shift-mode timing, clock slew at the typical corner and IR drop were not run
by the flow. The tap spread, flop skew, insertion delay and hold buffer share
must be judged again once the partitions' views are written from their
routed databases.
