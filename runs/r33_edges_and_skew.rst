r33: register-file edges, the conditioner's spread clock gates and the top's register branch
=============================================================================================

r32 left the lane's route with 5 violations along register file
``u_state.g_bank[3].u_low`` and the flop skew across the levels at 137.3 ps
against 100 ps. r33 changes the route stage for the first, the
conditioner's and the top's tree stages for the second, and rebuilds the
three levels (commits ``34e440b`` and ``4139657``).

Register-file edges
-------------------

The register file's LEF obstructs M4 from 0.1 um to 8.26 um of its 8.36 um
width, so 0.1 um strips stay open at both edges. The west strip holds the
signal pins. The east strip holds only the ends of the supply rails, and
the router put M4 line ends into it, against the obstruction::

   violation type: Metal Spacing
       srcs: net:net2761 inst:u_state.g_bank\[3\].u_low
       bbox = (98.9960, 21.6960) - (99.0130, 21.7200) on Layer M4

The route stage now turns every strip that a macro's obstruction leaves
open on a layer without a signal pin into a routing obstruction (eight
strips in the lane, none in the conditioner, whose RAMs are obstructed over
their whole outline). The rounds after the router now route again every
signal net whose global route passes within 1 um of a violation (3 um in
the second round), since r32's first round, which took only the four nets
of the violations, left 10 at the same edge. Clock nets keep their wires.

Flop skew across the levels
---------------------------

Flat timing of r32 at the slow corner, by level (``make flat-timing``)::

   top              1552 flops, late arrival 377.4 to 438.4 ps, mean 402.5 ps late
   u_conditioner    7237 flops, late arrival 394.2 to 514.7 ps, mean 433.8 ps late
   u_lane0          7813 flops, late arrival 414.2 to 466.7 ps, mean 433.4 ps late
   u_lane1          7813 flops, late arrival 403.4 to 455.9 ps, mean 422.5 ps late

The lanes span 52 ps and the top 61 ps, but the conditioner spans 120 ps,
and the top's registers sit 31 ps before the partitions' mean. Two causes
were found.

The conditioner's gate 0 of slot 2 clocks 48 sample registers that run 118
um up the column (y 14 to 132 um) from a gate near its south end, and the
branch arrives 330 to 340 ps after the clock pin on the final database,
against at most 298 ps for every other branch. Gates of that spread are
cloned at the top already; the cloning now lives in ``clock_gates.tcl`` and
serves the conditioner's tree stage too. Three trials of the tree stage on
the r31 placement, read with the stage's own wire estimate (M5 for clock
nets), gave at the slow corner:

=========================================  ==============  ===============
Trial                                      Clock pins      Gated registers
=========================================  ==============  ===============
A: r31's stage                             193.2-351.9 ps  227-352 ps
B: six gates over 80 um cloned, clones     219.5-332.5 ps  256-332 ps
   held at their registers' median
C: no clone, the six gates held at their   224.5-334.0 ps  264-334 ps
   registers' median
B with the original gates held as well     201.5-347.7 ps  (not read)
=========================================  ==============  ===============

The builder's latency balancing pads every gated branch to its slowest one,
so B moves the bulk later by about 30 ps while it removes the late branch,
which keeps the conditioner's mid-range and narrows its span from 125 to
76 ps. B was taken. The lane's gates each clock 180 to 570 registers over
the whole lane, which two clusters would not bring within a leaf's reach.

At the top, the sixth branch's delay stages are counted until the top's
registers meet the partitions' mean, but the gap was read on a wire estimate
from before the taps were resized and legalized. The loop stopped at
-5.5 ps, and the tree stage then reported -20.0 ps. The gap is now read on
a fresh estimate at each step. On the r32 placement the top's registers
then arrive 409.8 to 467.9 ps at the slow corner (mean +5.9 ps from the
partitions'), against 384.0 to 442.1 ps.

The routes
----------

Both partitions were routed again from their new tree stages' global routes
(the lane from its r31 tree stage, whose database the new ``cts.tcl`` gives
byte for byte; the conditioner from trial B), eight threads each, side by
side.

===========================  ==================  ==================
Router violations            Lane                Conditioner
===========================  ==================  ==================
After 30 iterations          2                   1
After round 1 (1 um)         10 (80 nets)        2 (48 nets)
After round 2 (3 um)         11 (292 nets)       2 (145 nets)
===========================  ==================  ==================

The lane's two are end-of-line and spacing markers of one net
(``net4646``) against the new strip at the register file's north-east
corner, (99.10, 33.60) um: the strips took away r32's markers inside the
macro's outline, and the route ended with one line end beside it instead.
The rounds made it worse: the nets that they cleared came back through the
same corner, where every net between the cells east of the macro row and
the register files' pins turns west over the row, and left 11 markers
within 0.7 um of it (M4 line ends against the strip, and M2 to M4 wires on
the macro's north edge). That corner needs less traffic, not a fresh route
of the same nets: the next step is a global-route capacity cut around the
row's east end, or keeping the cells that drive the register files out of
the area east of the row.

The conditioner's two markers are one net's M4 line ends overlapping a
table RAM's west edge by 3 nm. Sign-off's own router check, run afresh on
the final database, reports no marker there, and none of the lane's 11
corner markers either. It finds one marker in the lane that the router did
not report, M3 spacing between ``VDD`` and ``_09223_`` at (76.349, 41.040)
um.

Sign-off
--------

``signoff run`` on each level's r33 database (own output folders)::

   SIGNOFF PASS cda_conditioner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cda_lane (not signed off): 24 passed; failed: routing, slack, clocks, record; open: electrical

=============================  ==================  ======================
Figure (sign-off)              Lane r29 / r33      Conditioner r31 / r33
=============================  ==================  ======================
Setup, SS                      +4.8 / +15.6 ps     +8.8 / +22.8 ps
Hold, FF                       pass / -2.8 ps      +4.7 / +7.1 ps
Clock slew, TT                 73.3 / 40.8 ps      49.3 / 40.6 ps
Port skew, SS                  18.1 / 33.3 ps      34.3 / 45.1 ps
Signal pins over 320 ps        1 / 4               0 / 0
Routing markers                0 / 1               0 / 0
Power, SS                      66.4 / 68.4 mW      42.5 / 42.4 mW
=============================  ==================  ======================

The lane's clock slew passes for the first time (the r31 tree's split at
35 ps), so its pending row is gone. Its ``clocks`` check fails only because
that row was still listed, and ``record`` because ``runs/signoff.csv``
holds r29's power and wire length. What is left: 29 endpoints miss hold
at FF by up to 2.8 ps (the ECO stage's swaps to slower twins took the
route's -5.4 ps to -2.9 ps and it adds no buffer on a routed database),
four pins read 352 ps of slew on ``net14750``, which a BUFx16f at (31.5,
36.7) um drives to NAND2 gates east of the register-file row, and the one
routing marker. The conditioner's port skew, 45.1 ps against 47.05 ps,
has 2 ps to spare.

Flat timing
-----------

``make flat-timing`` on the r33 top, built on both partitions' r33 views
(``make top-final``: setup +21.5 ps, hold +4.0 ps at FF, no router
marker)::

   top              1552 flops, late arrival 406.7 to 463.5 ps
   u_conditioner    7237 flops, late arrival 389.7 to 475.4 ps
   u_lane0          7813 flops, late arrival 418.1 to 515.0 ps
   u_lane1          7813 flops, late arrival 404.7 to 501.6 ps
   flat_timing: func slow flop_skew: 125.4 ps over 40041 flops, bound at most 100 ps: FAIL

The conditioner's span fell from 120 to 86 ps and the top's registers moved
29 ps later, as intended, but the lanes now span 97 ps against 52 ps in
r29: the r31 tree stage's slow-net split, which closed the lane's clock
slew, adds repeater stages on some leaves and not on others, and nothing
balances them afterwards. Setup (+17.9 ps), hold (+24.9 ps at SS, +4.8 ps
at FF), every port budget and shift mode pass; the flop skew at FF is
74.6 ps. The next step is delay stages on the lane's early branches after
the split, as the top's tree stage gives its early gated branches.

The top's sign-off run on r33 (``--record``)::

   SIGNOFF OPEN cda_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup +21.5 ps at SS, hold +4.8 ps at FF, clock slew 28.9 ps at TT, port
skew 29.1 ps at SS, routing, LVS and DRC (on the windows it ran) pass, IR
drop 0.36% on VDD and 0.35% on VSS. ``levels`` reports that no run of each
partition's own has judged its GDS, because the partitions' r33 runs above
wrote to folders of their own rather than ``build/signoff/``. For the same
reason the top's power, 3.2 mW, counts only the top's own cells (311.3 mW
with the partitions in r32).

What was not run
----------------

The routed ECO with its router (``ECO_ROUTE=1``) was not tried on the
lane's r33 database. The conditioner's ``--record`` and ``--release`` runs
on r33 were stopped unfinished, and the release runs of the lane and the
top were not made. ``make check-targets``, ``make check-trunk`` and the scan
shift were not run on r33.
