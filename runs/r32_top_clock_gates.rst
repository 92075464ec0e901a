r32: the top's clock gates, and the partitions' r31 databases
===============================================================

r31 left the top on r30's tree, and a trial of r31's tree stage at the top
(slew split at 40 ps) made the ``result_data`` registers arrive 547.6 ps
at the slow corner against a port-register mean of 409.1 ps, after
routing. r32 finds the cause, changes the top's tree stage
(``cts_top.tcl``, commit ``b040836``), finishes the lane's r31 database
and rebuilds the top on the partitions' r31 views.

Cause
-----

The tree builder moves every clock gate that is free to move to the
centre of its registers' bounding box. A scratch session that ran the
builder alone on the r30 placement printed each gate's place before and
after::

   before u_merger.u_output_gate.u_icg 142344 99090
   after  u_merger.u_output_gate.u_icg  83834 55619

(dbu, 1,350 a micron). The output gate's 64 registers are 57 in the west
channel (x 142 to 149 um, y 22 to 108 um) and 7 along the south strip
(x 18 to 125 um), so the box's centre, (83.8, 55.6) um, lies on lane 0.
Legalization took the gate to the nearest free row, (83.3, 10.8) um, 60
um from most of its registers; the builder then hung it from a leaf 126 um
north, and the slew split added three repeaters on that net. With the gate
held FIRM, the builder left it in place (same session): the builder leaves
fixed cells where they are.

Change
------

1. A gate whose registers' box centre lies on a partition or a macro goes
   to its registers' median point and is held there while the tree is
   built (five gates on the r30 placement).
2. A gate whose registers spread over more than 80 um (half the box's
   perimeter) is cloned, on the same enable, test enable and clock; the
   clone takes the smaller of two clusters (two-means) and is held at its
   registers' median. Four gates: the output gate (7 of 64 registers),
   the sample buffer's two gates (91 and 89 of 192) and one gate of the
   merger's lane 1 FIFO, one of whose 60 registers sits in the west
   channel and was clocked across the conditioner (76.9 ps at SS at
   global route in trial K). Sign-off's equivalence check proves clock
   gates as enables, clones included.
3. After the slew split, each gated branch whose registers' mean arrival
   lies more than half a stage (about 10 ps at first) before the median
   arrival of all the top's registers gets BUFx4 stages just ahead of its
   gate: 20 stages on 8 branches in trial L. The sample buffer's branches
   came 102 to 117 ps early, as the builder balances gated branches
   coarsely.
4. The slew split runs at 35 ps and six passes (40 ps and four passes
   left two nets split in the last pass).
5. Where the top's registers would arrive more than 10 ps after the
   partitions' mean, the top tap moves ahead of the root and the root
   takes delay stages. No trial reached this branch; it is not exercised.

Trials
------

All on the r30 placement and the views then in the build (conditioner
r31, lane r29), tree stage only, then a global route of every net
(figures at SS on global-route parasitics, ``meas``):

=====  ============================================  ============  ==================  ==================
Trial  Tree stage                                    Worst clock   Top registers       Port registers
                                                     pin           (flow, SS)          (global route, SS)
=====  ============================================  ============  ==================  ==================
F      r31 (split at 40 ps), gates moved by builder  53.5 ps       354 to 589 ps       547.6 ps routed
G      gates held at median                          78.9 ps       389 to 533 ps       not read
J      G, output and landed gates cloned (100 um),   79.0 ps       384 to 435 ps       409 to 445 ps
       early branches delayed
K      J, split at 35 ps, six passes                 76.9 ps       354 to 431 ps       396 to 448 ps
L      K, gates cloned over 80 um                    36.8 ps       371 to 458 ps       404 to 460 ps
=====  ============================================  ============  ==================  ==================

L's tree stage: setup +10.5 ps at SS, hold +9.6 ps at FF, hold buffers
3.08% of the cell area (F: 6.37%), top registers 14.8 ps before the
partitions' mean, flop arrival across the levels 371.1 to 496.3 ps (125.2
ps; the latest flop is the conditioner's own, at 496.3 ps).

Trial L was then routed and finished outside the build (global route,
detailed route, ECO, final stage of the current scripts, on the same
views): no router violation; setup +26.8 ps at SS, hold +3.1 ps at FF;
tap spread 13.2 ps at SS; top registers 368.2 to 467.6 ps at SS, 8.8 ps
before the partitions' mean; flop arrival across the levels 127.3 ps at SS.
On the routed parasitics (the flow's extraction, SS), the ``result_data``
registers arrive from 369.2 to 408.3 ps and the sample buffer's landed
registers from 381.8 to 396.7 ps, so no port register lies more than
about 22 ps from their mean; the worst clock pin read 56.1 ps at SS (the
typical corner, which sign-off judges, reads lower).

The reset pins
--------------

Trial L's global route missed setup by 41.7 ps on one path: ``rst_n`` to
``u_core_reset_sync.stage1``. The pin's bound is ``set_max_delay`` of one
period with ``-ignore_clock_latency``, but its input delay was set as half
a period from the registers' mean arrival (``at_mean_arrival``), so the
launch took in the tree's latency (465.4 ps) as part of the pin's delay.
Trial L's top registers arrive two delay stages later than r30's, which
turned r30's flat-timing miss of 1.7 ps into 41.7. The pins' input delay is
now zero from the clock's edge at its source (``cda_top.sdc``, commit
``4c09087``): the bound then holds the pin-to-synchronizer path to one
period, as its comment states.

The lane's detailed route
-------------------------

``make lane-final`` ran the lane's detailed route again from its r31
global route (the same inputs as in r31, eight threads). It repeated r31's
route exactly: 21,834 violations after the first pass, 10 after the 13th
iteration, 5 from the 19th, and 4 from the 32nd. The tiles iterations then
grew from 2 to 5 minutes (27th to 39th) to 33 minutes (43rd), with the
same four violations, and the run was stopped in its 46th iteration, 2 h
45 min in. The router now stops after 30 iterations, and the stage's two
existing rounds route the nets of what is left again from their global
route (``detail_route.tcl``, commit ``b118860``); the conditioner's route
ended clean after 15 iterations, below the cap.

The top on the partitions' views
--------------------------------

The lane's r31 database did not reach its final stage, so the top was
rebuilt (``make top-final``, with the partitions' final databases held as
they are by ``make -o``) on the conditioner's r31 views and the lane's r29
views, which are the views of the databases that their last sign-off runs
judged. Run r32a (commit ``4c09087``'s top scripts): floorplan to GDS, tree
stage setup +24.0 ps, no overflow at global route, no router violation,
final setup +21.5 ps at SS and hold +3.2 ps at FF, hold buffers 6.86% of
the cell area, tap spread 15.7 ps at SS, top registers 376.0 to 436.1 ps at
SS (21.7 ps before the partitions' mean).

Sign-off's LVS on r32a found one short, ``_0452_`` to ``clock_west_arms``,
on M3 and M4 at (70.6, 144.05) um, at the stack of the trunk's pin on a
lane tap, where r30 had its Corner_Spacing marker. The trunk's wire in the
global-route database has that stack at x = 70.767 um, after a jog on M2;
the final database has it at x = 70.605 um, on the signal wire. The route
stages take the trunk's pins off the nets and put them back, which changes
the order in which a net lists its pins, and the trunk is planned again
in that order when it is released after the detailed route: the stacks'
places depend on the order. Each trunk net's pins are now planned in a
fixed order, by instance and pin name (``tree_top.tcl``, commit
``6702549``), and the top was built again from its tree stage (r32b).

The conditioner's release run
-----------------------------

``signoff run signoff/cda_conditioner.toml --release`` on the conditioner's
r31 database (its own folder, four cores, beside the routes)::

   SIGNOFF PASS cda_conditioner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as r31's full run (setup +8.8 ps, hold +4.7 ps, power
42.5 mW). The release bars fail any open item; the conditioner has none.

The lane's capped route
-----------------------

With the router stopped at 30 iterations (commit ``b118860``), the lane's
route left 5 violations, all at register file ``u_state.g_bank[3].u_low``:
M4 spacing and end-of-line spacing between the macro and two signal nets
(``net2761``, ``u_state.bank_low[1]``) along its edge at x = 99.0 um, and M3
spacing between ``VSS`` and two signal nets (``u_state.bank_low[88]``,
``net4725``) at x = 99.96 um. The first round routed those four nets again
from their global route and left 10 violations, on the same nets at the
same edge; the second round was running when this record was written. The
nets' global route holds them against the register file, so routing them
again within the same guides does not clear them: the next step is the
register files' pin access and the blockage along their edges (the class of
r29's M4 short beside ``u_state.g_bank[2].u_low``).

The top's sign-off (r32b)
-------------------------

``make top-final`` from the tree stage with the fixed pin order (the
partitions' final databases held by ``make -o``): no router violation,
setup +19.7 ps at SS, hold +3.9 ps at FF, hold buffers 6.49%, and the
trunk's stack at (70.6, 144.05) um the same in the global-route and final
databases. ``signoff run signoff/cda_top.toml --record``::

   SIGNOFF OPEN cda_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

===============================  ===================  ===================
Top figure (sign-off)            r30                  r32b
===============================  ===================  ===================
Setup, SS                        +13.1 ps             +19.7 ps
Hold, FF                         +3.4 ps              +4.2 ps
Clock slew, TT                   75.6 ps (2 over)     28.9 ps
Port skew, SS                    29.6 ps              32.1 ps
Routing and LVS                  1 marker             pass
IR drop, VDD / VSS               0.44% / 0.49%        0.44% / 0.42%
Power, SS                        311.1 mW             311.3 mW
===============================  ===================  ===================

``levels`` is the only open check: the lane's own run (r29) fails, and its
row in ``tb/pending`` says so. The project's own checks on r32b: ``make
check-trunk`` passes; ``make check-targets`` passes every item but the
flop skew (tap spread 12.2 ps at SS and 7.7 ps at FF, channels 11.92 um,
hold buffers 6.49%, SLVT 1.78%); ``make flat-timing`` passes setup (+9.4
ps), hold (+13.1 ps) and every port budget at SS, the fast corner and shift
mode, and fails only the flop skew across the levels, 137.3 ps at SS
(insertion 514.7 ps); the scan shift passes through all 12 chains on the
final netlists of every level.
