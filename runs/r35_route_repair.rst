r35: the lane's ECO route with its patches, a route repair stage and the stream's path-start tails
==================================================================================================

r34 left the lane failing sign-off on routing and DRC only, because its ECO
stage wrote the routed database after the extraction, which drops the
router's patches. Commit ``a09bf93`` writes it before; r35 runs the lane's
ECO stage again with it on r33's routed database, signs off the result and
mends what that run still found. The placement, trees, main routes and the
ECO's edits are r34's.

The ECO stage again
-------------------

``make lane-final`` ran the ECO stage from ``5_3_drt.odb`` (100 minutes
on eight routing threads). It
followed r34's run step for step: 10 clock cells swapped for balance, 8 for
hold, 63 to SLVT, 48 to slower twins, two repeaters and three hold buffers
routed with ``_09223_``; 250 violations after the first iteration, 3 after
30, and 5 after the one round that routes the violations' nets again. The
stage's summary::

   eco: slow setup wns 0.0 ps, tns 0.0 ps, worst slack 3.1 ps
   eco: fast hold worst slack 0.5 ps, tns 0.0 ps
   router violations 5

All five markers lie at the north-east corner of register file
``u_state.g_bank[3].u_low`` (99.1, 32.8 to 34.0 um): M4 spacing and
end-of-line spacing "to obstruction" for ``net2621`` and
``eco_slew_net_115119``, and an M3 short between ``net2621`` and
``u_state.bank_low[19]``.

A first sign-off of that database (``--only routing,drc,layout,timing``,
in a folder of its own, so no sign-off) read::

   OPEN  routing  5 of 7 items passed
         fail rules/Lef58SpacingEndOfLine/M4: net2621 and obstruction: at 99.102 33.132 um
         fail rules/Metal_Spacing/M4: net2621 and obstruction: at 99.102 33.132 um
   FAIL  drc      2 of 4 items passed
         fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 13.111 90.567 um
         fail pending/rule/*: nothing fails under the pending row cda_lane:drc:rule/*: remove the row

Every deck marker of r34 is gone with the patches; setup, hold, clocks,
electrical rules, IR drop and power pass. Sign-off's routing check did not
find the router's M3 short, nor the repeater net's marker.

Steering blockages
------------------

The "obstruction" is not the register file's: the detailed route stage
blocks the 0.1 um strip that the macro's own M4 obstruction leaves open
along its east edge (``block_open_macro_edges``, after r32's line ends in
that strip), as a routing obstruction of the block. The router holds wires
to the wide-metal spacing of 72 nm from it, and sign-off's routing check,
which reads the database, does too. ``net2621``'s M4 line end at
x = 99.109 um is 13 nm from the blockage's edge at 99.096 um and 113 nm from
the macro's own obstruction at 98.996 um.

Two repairs were tried in a new stage, ``5_5_repair``
(``flow/scripts/repair_route.tcl``), after the ECO stage and before the
final one:

1. Route again the 98 signal nets whose global route passes within 1 um
   of the markers, as the detailed route stage's rounds do. The router went
   from 1,944 violations to 396, 309, 93, 83, 83, 37 and 37 in eight
   iterations, whose guide-tile passes ran on one thread for five to nine
   minutes each; it was stopped after 45 minutes.
2. Take the eight blockages off the routed database (each lies inside a
   register file's outline; the stage stops on one that does not), then
   check the routing rules again with the router's checker
   (``drt::check_drc``) 4 um about the ECO's markers and keep what lies
   within 2 um of one. It found none, and the stage took 82 seconds. With
   the blockages kept, the same check finds the two markers of ``net2621``
   that sign-off found, and the stage stops with an error (run in a scratch
   folder on the same database).

The second is the stage. The blockages guide the router and are no layout:
the GDS has no shape for them, and the wires are then judged against the
macro's own obstruction. The stage runs only where the ECO stage routed (the
lane); the conditioner's ECO stage does not route, so its database passes
on unchanged (``ROUTE_REPAIR_LEVELS`` in the Makefile).

Path-start tails in the stream
------------------------------

The missing 3 nm of M2 at (13.111, 90.567) um is a wire of
``u_update.keep[14]`` written as ``NEW M2 ( 13110 90567 ) ( 13113 * 0 )``:
a path of one 3 nm segment, whose first point keeps the default extension
and whose last has none. ``def_short_tails.py`` (r34) dropped the tail
point, since it takes the point before a tail as the end of a segment whose
own extension covers it; a path's first point extends away from the tail,
so 3 nm went missing from the top cell (a flop's internal M2 covered the
spot in the merged layout, which is why a plain geometric check saw nothing
missing there). The script now drops a tail only where it follows a
segment. The unit test has a case for it (``tail_after_path_start``), which
the r34 script fails. The lane's stream now drops no tail: its three 3 nm
tails all follow their path's first point.

The conditioner and the top
---------------------------

The conditioner's ECO stage ran again under ``a09bf93`` and gave the same
``5_4_eco.odb``; its final stage, now reading ``5_5_repair.odb``, gave the
same ``6_final.odb``, DEF and views (checked by checksum against r34's).
Its stream was written again, from the same DEF with no tail dropped. The
conditioner's r34 sign-off (SIGNOFF PASS, release run PASS) was made on the
same database, but not on this stream file (see the top's ``levels``
below).

The lane's timing views came out the same as r34's, so ``make top-final``
gave the same top floorplan and tree databases, kept the top's routed r34
databases and merged its stream again with the lane's new one.

A fault of the stage rules was mended on the way: a stage whose inputs
changed but whose result did not kept its old date while its stamp took a
new one, so make ran it again at every call. Each partition stage now gives
its stamp its result's date.

Sign-off
--------

``signoff run --record`` on the lane's r35 database, into
``build/signoff/cda_lane`` (the folder that the top's ``levels`` check
reads), with the lane's routing and DRC rows taken out of ``tb/pending``::

   SIGNOFF PASS cda_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ======================================
Figure (sign-off, r35)         Lane
=============================  ======================================
Setup, SS                      +2.9 ps, ``slot_logval[13]`` to
                               ``u_input.arrival[27]``
Hold, FF                       +0.15 ps, ``slot_contact[0]`` to
                               ``u_input.arrival[46]``
Clock slew, TT                 41.6 ps (at most 60)
Port skew, SS                  22.2 ps (at most 47.05)
Signal slew, TT                237 ps worst (at most 320)
Routing markers                0
DRC                            no marker on the 39 windows run
                               (20,201 in 12 rules that stock
                               blocks break too, not judged)
LVS, gds/wires                 pass
Power, SS                      68.4 mW
IR drop                        0.29% VDD, 0.27% VSS (at most 0.5%)
=============================  ======================================

The input registers' setup and hold margins stay as thin as in r34 (the
hold buffer's 30 ps setup reserve in the ECO stage is too small on these
paths); they pass.

The lane's release run (``--release``, in a folder of its own) on the same
database::

   SIGNOFF PASS cda_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run (``--record``, after the lane's), on its r34 database with the
stream merged again, with the top's ``levels`` and DRC rows taken out of
``tb/pending``::

   SIGNOFF FAIL cda_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail cda_conditioner: no run of its own has judged this GDS; see 'signoff help levels'
   pass cda_lane: build/signoff/cda_lane/report.json says PASS

DRC now passes on the 189 windows that the deck ran on (109,439 markers in
18 rules that stock blocks break too are not judged): the lanes' patches are
back. Setup +24.0 ps at SS, hold +3.8 ps at FF, clock slew 29.5 ps at TT,
port skew 30.1 ps (``clk``) and 15.9 ps (``reg_clk``), IR drop 0.39% on VDD
and 0.41% on VSS, LVS, routing, bench, gate simulation, mutants and coverage
pass. Its power, 276.9 mW at SS on the workload with ``reg_clk`` at 10 ns,
now counts the four lanes' runs too.

``levels`` fails on the conditioner alone: its stream was written again in
r35 (the stream stage's script changed), from the same DEF, but a stream
file is not the same bytes as the one that the conditioner's r34 run judged.
The conditioner's run was then made again on the new stream (``--record``,
into ``build/signoff/cda_conditioner``)::

   SIGNOFF PASS cda_conditioner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the top's ``levels`` check alone, in a folder of its own (no sign-off),
then passes both items::

   PASS  levels       2 of 2 items passed, 5 s

The top's full run was not made again in r35.

A release run of the top was started beside these and stopped unfinished for
time.

Own checks
----------

On the r35 databases: ``make flat-timing`` (flop skew 85.7 ps at SS and
64.4 ps at FF, setup +7.3 ps, hold +13.5 ps at SS and +3.8 ps at FF,
insertion delay 491.8 ps, every port budget, shift mode at both corners),
``make check-targets`` (tap spread 14.0 ps at SS and 9.3 ps at FF),
``make check-trunk`` and the scan shift through the lane's two chains and
the top's twelve at its pins, on the final netlists, all pass. The figures
equal r34's: the wires are the same.

What was not run
----------------

No ``make signoff`` from a clean checkout was run. The top's full run after
the conditioner's new run was not made, and its release run was stopped
unfinished. The floorplan check, the conditioner's scan shift and
the four-state reset check were not run again: their inputs (the placed
databases, the conditioner's netlist and the RTL) are r34's.
