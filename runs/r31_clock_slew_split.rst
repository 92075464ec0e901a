r31: clock nets split by their estimated slew, and useful skew at the lane's input ends
=======================================================================================

r29 and r30 left the clock slew at the typical corner over sign-off's 60 ps
on 41 lane pins (73.3 ps), 36 conditioner pins (70.8 ps) and 2 top pins
(75.6 ps). r30 showed that the slew is the leaf's wire, not its driver. r31
changes the clock-tree stage of every level and rebuilds the partitions from
their trees; the top is not rebuilt in this run.

Where the slew comes from
-------------------------

A global route of each r29 tree (``5_cts.odb``, all nets, no repair) timed
at the slow corner, against the same leaves after detailed route at the
typical corner in sign-off:

=================  ==================================================  ===========  ===========  ==============
Trial  Variant                                             Lane worst   Cond. worst  Tree skew SS
=====  ==================================================  ===========  ===========  ==============
r29    clusters of 40 um, split at 45 um                   71.5 ps      91.2 ps      91 / 138 ps
A      clusters of 16 sinks and 25 um, BUFx16f, 30 um      40.5 ps      113.2 ps     177 / 241 ps
B      split leaves at 30 um, leaf drivers to BUFx16f      59.3 ps      103.3 ps     91 / 114 ps
C      split leaves at 20 um, five passes                  53.5 ps      95.8 ps      127 / 200 ps
D      split every net whose estimate reads over 40 ps     58.2 ps      96.5 ps      119 / 159 ps
E      as D, with a repeater for a net of one sink         not run      50.8 ps      not run / 159 ps
r31    E, at 35 ps in the lane, with its port skew         42.2 ps      50.8 ps      143 / 159 ps
=====  ==================================================  ===========  ===========  ==============

(worst clock pin at SS on global-route parasitics; tree skew after the
stage's repair, lane / conditioner). Smaller clusters (A) cured the lane
but not the conditioner, at 177 and 241 ps of skew; tighter spans (C) raised
the skew without curing the conditioner, and larger leaf drivers (B)
changed little, as r30 had found.

The split by estimate (D, E) cures them: each pass times the tree on
placement parasitics with the tree's wire model (M5) and gives every clock
net whose slowest input pin reads over the target a copy of its buffer for
the far half of its sinks, or a repeater halfway for a net of one sink. On
the conditioner no pin whose estimate read at most 40 ps read over 52.7 ps
at global route. The lane's target is 35 ps, since its routed leaves read
at TT what their global routes read at SS.

At the top the repeater of the merger's output clock gate (126 um from its
leaf buffer) first landed on a partition, and legalization took it back to
the driver (73.8 ps). The top's repeaters now go to the first point along
the net that no partition covers: worst clock pin 53.5 ps at SS at global
route, setup +9.3 ps after the tree stage (trial on the r30 placement).

The lane's input paths
----------------------

The lane at 35 ps split 346 nets in four passes. Its mean clock arrival
rose, while the input stage's clock gate and ``slot_ready``, which take
``slot_valid`` straight from its port, stayed early (174 and 258 ps against
a mean of 325 ps at global route)::

   grt: slow setup wns -45.5 ps        u_input.u_arrival_gate.u_icg (gating check)
                        -28.0 ps        slot_ready$_SDFF_PP0_

That build was stopped in detailed route. The tree stage now delays the
clock pin of every end of an input-port path under 25 ps by one buffer a
step, three steps at most (``port_skew.tcl``), in the lane alone: two pins,
three buffers each, took the tree stage's setup from -32.5 to +3.5 ps. The
conditioner's input paths met the tree stage with 12.7 ps or more.

Conditioner
-----------

Rebuilt from its tree by ``make conditioner-final`` (commit ``f849bcd``'s
tree stage; the ECO and final stages of the current scripts). The tree
stage split 41 nets; setup read +10.7 ps after the tree, +3.6 ps at global
route, +1.0 ps after detailed route (no router violation) and +8.8 ps
after the ECO, which swapped the six clock cells of
``g_slot[1].u_slot.u_fifo.out_clk`` to SLVT for port-register skew and 12
cells to SLVT for setup. Hold buffers are 3.47% of the cell area.

The first full ``signoff run`` failed only on its two pending rows, whose
items now pass::

   pass slew/func/TT 49.277 ps (at most 60), g_slot[1].u_slot.sample_1[23]$_DFF_P_/CLK; 0 of 7237 pins over
   pass port_skew/func/SS/clk 0.03426 ns (at most 0.04705) ... 0 of 498 port registers over

With the rows removed, a second full run on the same database::

   SIGNOFF PASS cda_conditioner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ================  =================
Conditioner figure             r29               r31
=============================  ================  =================
Setup, SS                      +11.6 ps          +8.8 ps
Hold, FF                       +3.2 ps           +4.7 ps
Clock pins over 60 ps at TT    36 (70.8 ps)      0 (49.3 ps)
Port skew, SS                  49.8 ps           34.3 ps
Tree skew, SS (flow)           138 ps            151 ps
Power, SS                      42.3 mW           42.5 mW
IR drop                        passes            0.31%
=============================  ================  =================

The conditioner was built before the lane's useful skew entered
``cts.tcl``. Its tree stage run again with the later scripts (outside the
build) gave the same database but for one register's orientation (MX
against R180 on ``g_slot[1].u_slot.u_fifo.entry[160]``, from the
mirroring step), since the new step runs in the lane alone; the
conditioner's tree-stage stamp was renewed with those scripts rather than
rebuilding it.

Lane
----

``make lane-final`` with the split at 35 ps and the port skew ran the tree
stage (+3.5 ps) and global route: setup -0.3 ps, hold -8.3 ps at FF (17.8
ps in all), hold buffers 8.34% of the cell area, no overflow. The worst
clock pin of its tree read 42.2 ps at the slow corner at global route (r29:
71.5 ps). Detailed route had run an hour and fifty minutes when this record was
written: 21,834 violations after the first pass, 101 after the sixth, 10
after the thirteenth, and 4 from the thirty-second to the forty-first, as r29's
lane spent its last hour on four. Its ECO, final stage and sign-off are
the next step; the build holds its tree and global route.

Top (trial, not in the build)
-----------------------------

The top's tree stage with the split and the repeaters off the partitions
ran on the r30 placement and was routed and finished outside the build,
on the conditioner's r31 views and the lane's r29 views: setup +10.7 ps,
hold +2.7 ps at FF, no router violation (the trunk pads' blockages held).
But the merger's output clock gate sits on the south edge and the tree
builder hangs it from a leaf 126 um north of it; the repeaters along that
net, three in all after the passes, took the ``result_data`` registers to
547.6 ps at the slow corner against a top mean of 409.1 ps (r30: 458.6 ps),
so the top's port skew and the flop skew across the levels (183.3 ps)
would fail. A trial that moved a far single sink to the nearest buffer of
its own branch did not move that gate and raised the tree's latency to
619.5 ps; it was dropped. The top is next rebuilt on the partitions' r31
views, with that gate's clock taken from near the register tree's root.
