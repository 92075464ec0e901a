r36: the top routed again from its tree and signed off; stage markers in the build
==================================================================================

r35 left every level routed, the lane and the conditioner signed off, and
the top's run failing ``levels`` alone (the conditioner's stream had been
written again after its run). Between the runs, the top's tree stage had
written a different ``5_cts.odb`` on the same inputs once (a run at 08:47
of r35, under load), so the next ``make`` had to route the top again. r36
does that, signs the top off, and changes the build so that a stage whose
result comes out the same no longer runs again at every call. The
partitions' databases, streams and sign-off runs are r35's.

The top routed again
--------------------

``make top-final`` (flow of commit ``e418cc6``) ran the lane's three
timing-model sessions (each gave the same file as before), the top's
floorplan (the same database) and then the top's tree, global route,
detailed route, ECO, final and stream stages: 73, 192, 1400, 25, 49 and
23 s. The tree's database differed from the one on disk, which was the
08:47 run's. The final stage's summary equals r34's and r35's::

   slow setup wns 0.0 ps, tns 0.0 ps, worst slack 24.0 ps
   fast hold worst slack 3.2 ps, tns 0.0 ps
   router violations 0
   slow tap arrival 182.6 to 196.6 ps, spread 14.0 ps
   fast tap arrival 121.5 to 130.8 ps, spread 9.3 ps

Sign-off
--------

``signoff run signoff/cda_top.toml -j 8 --record`` on that database, with
the partitions' r35 runs in ``build/signoff``, took 77 minutes (DRC 4,619 s,
mutants 3,878 s, LVS 1,037 s)::

   SIGNOFF PASS cda_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +24.0 ps at SS (``u_merger.g_lane[2].u_fifo.count[0]`` to
``result_data[3]``), hold +3.8 ps at FF (``reg_wdata[4]`` to
``request_wdata[4]``), clock slew 29.5 ps at TT, port skew 30.1 ps on
``clk`` (bound 47.05 ps) and 15.9 ps on ``reg_clk``, signal slew 293.5 ps
worst at SS, IR drop 0.44% on VDD and 0.48% on VSS, LVS, routing, DRC on
the 189 windows that the deck ran on (109,439 markers in 18 rules that
stock blocks break too are not judged), bench, gate simulation, mutants
(28 of 30, control 17 of 20), coverage (99.8% of lines), ``levels`` (both
partitions' runs say PASS) and the goals (8,192 cycles, 94,057 um2).

Power is 319.4 mW at SS on the workload with ``reg_clk`` at 10 ns: 3.2 mW
of the top's own cells, 68.44 mW for each of the four lanes and 42.42 mW
for the conditioner, each from the partition's own run. r35's top run gave
276.9 mW, which is 3.2 + 4 x 68.44 mW: it counted no power for the
conditioner (why was not traced; the conditioner's own run was made again
after it). The IR
drop rose with it, from 0.39% and 0.41% to 0.44% and 0.48%, under the 2%
bound.

``--record`` wrote the top's figures to ``runs/signoff.csv``; only
``power_mw`` changed.

The release run
---------------

``signoff run signoff/cda_top.toml -j 6 --release``, in a folder of its
own, beside the run above, on the same database (92 minutes)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cda_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` item compares the figures with ``runs/signoff.csv`` as the
run above wrote it.

The conditioner's release run had passed in r34 on the stream that r35
wrote again, so it was made again on the current stream
(``signoff run signoff/cda_conditioner.toml -j 8 --release``, own folder,
46 minutes)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cda_conditioner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

On the r36 top with the r35 partitions: ``make flat-timing`` (function
mode: setup +7.3 ps at SS and +168.1 ps at FF, hold +13.5 ps at SS and
+3.8 ps at FF, flop skew 85.7 ps at SS and 64.4 ps at FF, insertion delay
491.8 ps and 316.1 ps; shift mode: setup +4,510.6 ps and +4,634.7 ps, hold
+28.2 ps and +8.9 ps; every port budget), ``make check-targets`` (tap
spread 14.0 ps at SS and 9.3 ps at FF, channels 11.922 um widest),
``make check-trunk`` and the scan shift through the top's twelve chains at
its pins on the final netlists of every level: all pass, with r35's
figures.

``make handoff`` then wrote the top's abstract and timing models (one
corner a session) and every level's hand-off views, and read them back::

   check-handoff: PASS

Stage markers
-------------

Each ``make`` call in r35 ran the lane's timing-model sessions and the
top's floorplan and tree again. A stage whose result came out the same kept
the result's old date, so the stages after it stood, but the stage itself
then stayed older than its inputs and ran at every call. The lane's LEF,
written at each slow-corner session, took a new date, and the top's
floorplan and tree followed it; the tree is the stage that once gave a
different database. Commits ``78f8bfc`` and ``f72d805`` give every stage a
marker (``.RESULT.done``) that its run leaves and by which make judges it;
the result keeps its date when unchanged (``flow/scripts/run_stage.sh``,
also for the LEF and the final netlist and parasitics), and the result's
own rule only makes sure that the file is there. On the r36 build, with the
markers laid once by hand beside the results that the last calls had made,
``make lane-final conditioner-final top-final`` and the hand-off views run
nothing (tried with a stage runner that only prints). CI on a clean clone
of ``78f8bfc`` (empty ``HOME``) passed in 19.6 minutes. The top's stream
now also follows the partitions' streams, which it merges.

The tree stage's different results
----------------------------------

The tree stage was run again on the top's ``4_place.odb`` in scratch
folders (``cts_top.tcl`` unchanged, about 85 s each). Three runs gave three
databases, one of them the database that r36 routed. Their DEFs differ only
in the orientation of the clock buffers stacked at x = 148.770 um:
``clock_split_42`` is ``S`` or ``FS``, and ``clock_split_32`` and
``clock_split_38`` are flipped in another run; the summary's largest clock
latency moves by 0.1 to 0.2 ps. The stage's last ``optimize_mirroring``
call flips cells that shorten their nets, and these come out either way
from run to run. Two runs of a copy of the stage without that call gave the
same database byte for byte (setup 19.4 ps against 21.4 ps at the stage,
hold at FF 10.0 ps against 8.4 ps).

The partitions' stages were tried the same way, once each: the lane's
placement (``place.tcl``) and tree (``cts.tcl``) stages gave their
databases byte for byte, and the conditioner's tree stage did not: hold
buffer ``hold3878`` is ``S`` in one run and ``FS`` in the other, again
from ``optimize_mirroring``. A clean build therefore need not give the
signed-off conditioner and top byte for byte. No stage was changed in r36:
the fix (leaving the call out, or holding the cells' orientation through
it) changes the conditioner's and the top's databases, which then need
routing and sign-off again.

What was not run
----------------

No ``make signoff`` from a clean checkout was run: a rebuild from synthesis
takes longer than a working session here (the lane's global route, detailed
route and ECO stages took 44, 211 and 100 minutes in their last runs). The
partitions' sign-off runs are r35's (their databases and streams did not
change); the floorplan check, the partitions' scan shift and the
four-state reset check were not run again, since their inputs did not
change in r36.
