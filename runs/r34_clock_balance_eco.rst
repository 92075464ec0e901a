r34: clock balance, hold and slew repairs on the routed partitions
=================================================================

r33 left the lane with hold at FF (-2.8 ps on 29 endpoints), four pins at
352 ps of slew and one sign-off routing marker, and the flop skew across the
levels at 125.4 ps against 100 ps, set by each lane's 97 ps and the
conditioner's 86 ps. r34 takes all of them in the ECO stage on the r33
routed databases (commit ``014a49f``); the placement, trees and main routes
are r33's.

Clock balance by threshold voltage
----------------------------------

The register arrivals of the r33 lane at SS (on sign-off's extraction of
r33), grouped by clock gate, showed the span inside single gated branches, not
between them: gate ``u_update.g_gate[7]`` clocks registers from 299.5 to
344.8 ps (the cause inside the branch was not traced), and the input stage's 275 registers sit at 248 to 252 ps. A Vt
swap moves a clock cell's delay by a few picoseconds without touching the
routing, so the ECO stage now (``eco_balance_clock_tree``):

- takes the mean of every register's clock arrival at SS and a window of
  30 ps either side;
- for each register outside it, walks its clock path from the root and
  swaps the first cells whose every register stays inside the window to
  their SLVT twin (late registers) or a slower twin (early ones);
- keeps a swap only where no setup slack that it moves against ends under
  10 ps, and no hold slack under 6 ps, worse than before (inputs and
  outputs of every register and clock gate below the cell).

A hold miss that no data cell can mend any more (the data path is RVT
already) then gets an earlier capture clock the same way, from the leaf up
(``eco_hold_by_clock``).

==============================  ==================  ==================
ECO figure (own extraction)     Lane r33 / r34      Conditioner r33 / r34
==============================  ==================  ==================
Register clock arrival, SS      247.8-344.8 ps      240.1-324.7 ps
                                262.1-321.4 ps      260.3-317.0 ps
Clock cells swapped             10 (+8 for hold)    12
Setup, SS                       +15.0 / +7.1 ps     +22.8 / +11.2 ps
Hold, FF, after the swaps       -2.9 / -1.6 ps      +7.1 / +7.1 ps
==============================  ==================  ==================

The lane's balance took 6 cells to SLVT on late branches and 4 to slower
twins on early ones; the conditioner's 1 and 11.

Routed repairs
--------------

After the swaps, the partitions' ECO stage adds cells for what no swap
mends and routes only their nets again (``eco_repeat_slew_nets``,
``eco_hold_buffers``, ``eco_route``): a repeater halfway between the driver
and the centre of the pins over the slew limit, and an RVT buffer beside
each register input still under half the hold target (2 ps) where its setup
slack is at least 30 ps. Every other cell is locked through legalization,
and only the wires of the new cells' nets come off, with those of nets that
sign-off's routing check marked (the lane's ``_09223_``). The conditioner
needed none. In the lane:

- ``net14750`` (four pins at 352 ps in r33 sign-off) and ``net2669`` (one
  pin over the stage's 290 ps bound) got a BUFx4f each, at (68.51, 19.41)
  and (76.86, 20.11) um;
- ``u_input.arrival[9]``, ``[13]`` and ``[27]`` got a BUFx2 RVT each
  (hold -1.6, -0.5 and +0.6 ps at FF, setup 33.4, 31.1 and 30.1 ps); 14
  other input registers between +0.7 and +2.0 ps had less setup slack
  than 30 ps and were left.

The detailed route keeps every other wire, but its first two iterations
still sweep the whole die (8.5 minutes each on eight threads): 250
violations after the first, 3 after 30 iterations. The one round that
routes the nets of the violations again left 5 (it is now limited to one
round, since r33's rounds made the lane worse too). The ECO stage took
about 95 minutes. All five markers lie at the north-east corner of register
file ``u_state.g_bank[3].u_low`` (99.1, 32.8 to 33.9 um), four against the
route stage's edge-strip obstruction and one M3 short between ``net2621``
and ``u_state.bank_low[19]``.

Wire tails in the stream
------------------------

The lane's first sign-off run of r34 failed LVS on five M2 wires of the
database that the GDS lacked, at (128.814, 59.175), (80.934, 75.987),
(84.936, 82.233), (87.774, 92.727) and (37.056, 112.545) um. Each is the
end of a wire that the ECO's route finished with a 3 nm segment of
extension 0, such as ``VIA23 ( 80940 * ) ( 80937 * 0 )``. KLayout's DEF
reader warned ``Joining path (or parts of it) because of short-edged begin
or end segments`` at each and ended the joined path at the tail's point
without extension, so the 6 nm that the segment before reaches with its own
half-width extension went missing. The stream stage now drops such a tail
where it ends its path and is shorter than 9 nm (``def_short_tails.py``,
with a unit test in CI); the segment before covers it. The lane's stream
dropped five, and LVS then passed. A tail with a via after it stays (one
in the lane, which the reader still joins, and which LVS does not flag).

Sign-off
--------

``signoff run --record`` on each partition's r34 database, into
``build/signoff/LEVEL`` (the folders that the top's ``levels`` check
reads), and ``--release`` on the conditioner in a folder of its own::

   SIGNOFF PASS cda_conditioner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cda_conditioner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF FAIL cda_lane (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==================  ======================
Figure (sign-off)              Lane r33 / r34      Conditioner r33 / r34
=============================  ==================  ======================
Setup, SS                      +15.6 / +2.9 ps     +22.8 / +11.2 ps
Hold, FF                       -2.8 / +0.15 ps     +7.1 / +7.1 ps
Clock slew, TT                 40.8 / 41.6 ps      40.6 / 40.6 ps
Port skew, SS                  33.3 / 22.2 ps      45.1 / 23.4 ps
Signal pins over 320 ps        4 / 0 (237 ps)      0 / 0 (254 ps)
Routing markers                1 / 22,982          0 / 0
Power, SS                      68.4 / 68.4 mW      42.4 / 42.4 mW
IR drop, VDD                   0.29 / 0.29%        0.27 / 0.27%
=============================  ==================  ======================

The lane's hold, signal slew and r33's routing marker are mended: every
check of timing, clocks and electrical rules passes. Its setup worst path
is now ``slot_logval[13]`` to ``u_input.arrival[27]``, one of the three
registers that got a hold buffer: the stage read 30.1 ps of setup slack
there before the buffer and sign-off reads +2.9 ps after, so the 30 ps
reserve for a hold buffer is too small on these input paths, and its hold
(+0.15 ps at FF, ``slot_contact[0]`` to ``u_input.arrival[46]``, which the
stage read at +0.7 ps and left) has no margin either.

The routing and DRC checks fail on some 23,000 markers across the whole
lane: minimum area on M2 to M4, corner spacing and V1 enclosure by M2.
Sign-off notes that no wire of the database has a patch: the ECO stage
wrote ``5_4_eco.odb`` after ``extract_parasitics``, which drops the
router's patches, so every wire lost them, not only the five new cells'
nets. Commit ``a09bf93`` writes the routed database before the extraction;
the lane's ECO stage (the same route) was started again with it and had not
finished when this record was written.

The top on the r34 views
------------------------

``make top-final`` rebuilt the top from its floorplan on both partitions'
r34 views (one corner a session, from the final databases). The tree stage
again delayed the top's registers to the partitions' mean (three delay
stages, -7.3 ps at the slow corner), the detailed route ended with no
violation, and the final stage read::

   final: slow setup wns 0.0 ps, tns 0.0 ps, worst slack 24.0 ps
   final: fast hold worst slack 3.2 ps, tns 0.0 ps
   final: slow top register arrival 406.2 to 464.4 ps, mean 431.7 ps, -1.3 ps from the partitions' mean of 433.0 ps
   final: slow flop arrival across the levels 392.0 to 477.0 ps (insertion 477.0 ps, skew 85.1 ps)

Flat timing
-----------

``make flat-timing`` on the r34 databases (both netlists, sign-off's
extraction of each level)::

   top              1552 flops, late arrival 406.2 to 464.4 ps
   u_conditioner    7237 flops, late arrival 408.8 to 469.1 ps
   u_lane0          7813 flops, late arrival 432.3 to 491.8 ps
   u_lane1          7813 flops, late arrival 418.7 to 478.2 ps
   flat_timing: func slow flop_skew: 85.7 ps over 40041 flops ... bound at most 100 ps: pass
   flat_timing: func fast flop_skew: 64.4 ps over 40041 flops ... bound at most 100 ps: pass
   flat-timing: PASS

Each lane now spans 59.5 ps (97 ps in r33) and the conditioner 60.3 ps
(86 ps). Setup +7.3 ps at SS (lane ``scale_distance_11`` to
``u_wait.g_stage[0]``), hold +13.5 ps at SS and +3.8 ps at FF, insertion
491.8 ps at SS, every port budget class and shift mode at both corners
pass. The lanes 0 and 2 still arrive some 13 ps after lanes 1 and 3, from
the top's taps.

The top's sign-off run on r34 (``--record``, after both partitions' runs)::

   SIGNOFF FAIL cda_top (not signed off): 27 passed; failed: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup +24.0 ps at SS, hold +3.8 ps at FF, clock slew 29.5 ps at TT, port
skew 30.1 ps, IR drop 0.42% on VDD and 0.41% on VSS, LVS, routing, bench
(11 runs), mutants (28 of 30, 17 of 20 in control) and coverage (99.8% of
lines) pass. ``levels`` fails on the lane, whose own run fails; the
conditioner's item passes. DRC fails on four rules (32,241 markers on the
189 windows run), every marker inside a lane's outline: the lane's lost
patches, streamed into the top. The top's power, 45.6 mW, counts the
conditioner's run and the top's own cells, not the lanes'.

Own checks
----------

On the r34 databases: ``make check-targets`` (utilization of the placed
partitions 52.97% and 53.26%, hold-buffer area, SLVT share, channels, tap
spread 14.0 ps at SS and 9.3 ps at FF), ``make check-trunk``,
``make check-floorplan CHECK_STAGE=4_place``, ``scripts/xcheck.sh`` and the
scan shift on each level's final netlist (two chains in each partition,
the top's 12 at its pins) all pass.

What was not run
----------------

The lane's ECO stage with the fix of commit ``a09bf93`` was started and
had not finished when this record was written, so no lane database of r34
has its patches and none was signed off. The release runs of the lane and
the top were not made (a top release run was started and stopped, since
the lane does not sign off); only the conditioner's was. No ``make
signoff`` from a clean checkout was run.
