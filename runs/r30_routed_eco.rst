r30: a routed ECO with the router, port-register balancing and the trunk's pads
==============================================================================

r29 left the clock slew at TT over 60 ps on gated leaves at every level, the
lane's one slew pin, the conditioner's and the top's port skew, the top's
setup on ``result_ready`` and the routing and DRC markers on the trunk's via
stacks. r30 tried to close the first four on the routed databases and the
last in the tree stage. The partitions keep their r29 final databases; the
top was rebuilt from its clock tree on their r29 views.

Clock slew is wire, not drive
-----------------------------

A trial on the r29 sign-off parasitics replaced the driver of each leaf over
60 ps at TT by larger and faster cells (``replace_cell`` with the routed
wires kept):

=====================================================  ========  =======  ==========  ==========
Leaf driver (r29)                                      Original  Same SL  BUFx16f SL  BUFx24 SL
=====================================================  ========  =======  ==========  ==========
lane ``clkbuf_leaf_10_u_update.g_gate[16]`` (BUFx8)    73.3      70.8     62.6        61.6
lane ``clkbuf_leaf_1_..._product.second_clk`` (BUFx8)  70.2      67.7     60.1        59.3
conditioner ``clkbuf_2_2_0_g_slot[3]...`` (BUFx12f)    70.8      69.7     68.6        67.5
top ``clkbuf_3_3__f_clk_regs`` (BUFx12f)               116.7     115.7    114.5       113.2
=====================================================  ========  =======  ==========  ==========

(worst sink slew in ps at TT). The slew is set by the leaf's wire, so the
leaf must be split. The clock-tree stage of the partitions already splits
leaves that span more than 45 um (``clock_split.tcl``); the top's did not,
and now does: its register tree split 26 nets in three passes.

The routed ECO
--------------

``eco_route.tcl`` gives the ECO stage the repairs that need the router: it
splits clock leaves whose worst sink reads over 60 ps at SS (a copy of the
leaf buffer on the same input net takes the far half of the sinks), resizes
the driver of each signal pin over 290 ps, and buffers every wire of more
than 25 ps on a path that misses setup by more than 5 ps. Only the new and
resized cells move, the wires of their nets come off, and an incremental
global route and a detailed route follow before extraction and the
threshold-voltage swaps.

On the lane's r29 database it split 23 leaves, resized the driver of
``place2582/A`` (AND2x2 to AND2x6 SLVT, 363.4 to 246.5 ps) and buffered
eight register-file data wires. With the nets of the cells beside each new
cell also routed again (1,020 nets) the route took 80 minutes and the
rerouted clock nets came out long::

   eco_before: fast hold worst slack 1.0 ps, tns 0.0 ps
   eco_before: slow clock latency 212.0 to 303.2 ps, skew 91.2 ps
   eco_routed: fast hold worst slack -37.4 ps, tns -1379.4 ps
   eco_routed: slow clock latency 210.3 to 360.4 ps, skew 150.1 ps

One split leaf, ``clkbuf_leaf_7_u_update.g_gate[12]``, drove 33.7 fF with
13 sinks after the route and read 87 ps of slew at FF. The hold swaps left
-28.0 ps at FF. The lane's result was discarded.

In the conditioner the detailed route stopped on a scan pin without an
access point (DRT-1231) four times, each after about 25 minutes of routing
(``logval_7[10]/SE``, ``u_input_fifo.entry[324]/SI``,
``slot3_logval[4]/SI``, and the first again without the neighbours), even
though each retry took the wires off that pin's net. The run was stopped.

The routed repairs therefore run at the top alone. The conditioner and the
lane keep their r29 final databases.

Port-register balancing
-----------------------

The ECO now finds the port registers from the timer's paths (498 in the
conditioner, as sign-off counts) and swaps the clock gate and buffers of a
gated branch to SLVT where a register's clock arrives more than 4% of the
period after their mean, or to a slower twin where it arrives that much
before. On the conditioner's r29 routed database (a trial of the ECO and
final stages outside the build, then ``signoff run --only clocks,slack``)
it swapped the six cells of ``g_slot[1].u_slot.u_fifo.out_clk``::

   eco: 498 port registers, clock arrival 226.2 to 311.8 ps, mean 255.3 ps
   PASS  slack        36 of 36 items passed
   fail slew/func/TT: 70.819 ps (at most 60) ... 36 of 7237 pins over

Port skew passed (it failed at 49.8 ps against 47.05 ps in r29), slack held
(+11.7 ps setup, +4.3 ps hold). The conditioner's final database in the build
is still r29's, because the top was already being built on its r29 views and
a shifted output clock would move hold between neighbours.

The trunk's via stacks
----------------------

The tree stage now draws a pad of each layer's minimum area on M2 to M6 at
every via of a trunk stack (``trunk_pad``), and the route stages hold those
pads as special shapes with the rest of the trunk. Two pins of one net
sharing a stack x met a horizontal spine at one joint, where two V6 cuts fell
on each other (r29 Cut_Short); stacks on one net now keep 0.15 um apart.

Top
---

The top was rebuilt from its clock tree on the partitions' r29 views. Its
register tree split 26 nets at 45 um, and its trunk stacks carry the pads.
Global route read +9.4 ps of setup, detailed route +2.6 ps with no router
violation. A first ECO with the routed repairs split three leaves, resized
24 drivers and buffered three wires; its detailed route stopped once on
DRT-1231 and then left 347 markers, and it was stopped. The routed repairs
have since been put behind ``ECO_ROUTE=1``, off by default, and the ECO that
made the final database swaps threshold voltages and balances the port
registers (29 clock cells of the class counters' and sample buffer's gated
branches to SLVT).

Full ``signoff run`` of the final database (commit ``f1ba55b``)::

   FAIL  slack        30 of 31 items passed
           fail pending/setup/*: nothing fails under the pending row cda_top:slack:setup/*
   FAIL  clocks       14 of 17 items passed
           fail pending/port_skew/*: nothing fails under the pending row cda_top:clocks:port_skew/*
           fail slew/func/TT: 75.633 ps (at most 60), u_merger.g_lane[1].u_fifo.write_pointer[0]$_SDFFE_PN0P_/CLK; 2 of 1639 pins over
   OPEN  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M3: 1 ... _0415_ and clock_west_arms at 70.623 144.076 um
   FAIL  drc          3 of 4 items passed
           fail pending/rule/V1.M2.EN.2: nothing fails under the pending row
   FAIL  record       17 of 19 items passed
           fail power_mw: 311.06, recorded as 2.8663
           fail setup_slack_ns: 0.013102, recorded as -0.040928
   SIGNOFF FAIL cda_top (not signed off): 24 passed; failed: drc, slack, clocks, record; open: routing, levels

The three stale pending rows were removed and ``runs/signoff.csv`` was
brought up to the run's figures, so what stays is the clock slew on two
pins, one routing marker and the partitions' verdicts. A re-run of
``--only slack,clocks,record,lock`` on the same database then read slack and
record as passing and clocks as open; drc, routing and levels were not run
again.

=============================  ================  =================
Top figure                     r29               r30
=============================  ================  =================
Setup, SS                      -40.9 ps          +13.1 ps
Hold, FF                       +5.8 ps           +3.4 ps
Clock pins over 60 ps at TT    44 (116.8 ps)     2 (75.6 ps)
Port skew, SS                  54.7 ps           29.6 ps
Routing markers                98                1
DRC markers (V1.M2.EN.2)       9                 0
IR drop, VDD / VSS             0.53% (re-run)    0.44% / 0.49%
Power with the partitions      310.9 mW          311.1 mW
Tap spread, slow / fast        13.8 / 9.3 ps     16.2 / 11.2 ps
Flop skew across levels, SS    135.6 ps          127.9 ps
=============================  ================  =================

Flat timing (``make flat-timing``) passes every port budget and hold at both
corners and in both modes; at the slow corner it fails the flop skew and
reads -1.7 ps on ``rst_n`` to the core reset synchronizer's first stage,
which sign-off's own timing passes. ``make check-trunk``, the top's targets
and the scan shift through the top's chains on the final netlists pass.

Not done
--------

- No full sign-off run of either partition: both keep their r29 databases
  and runs.
- The lane's slew pin and every partition clock-slew pin stay open.
