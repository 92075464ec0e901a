r37: make signoff from a clean checkout (first part)
===================================================

Every level had signed off (lane and conditioner in r35, top in r36), but
on databases that had been built stage by stage over several runs. r37 is
the full ``make signoff`` from a clean checkout with an empty ``build/``:
a clone of commit ``67b0e70`` in a folder of its own, started with
``SIGNOFF_FLAGS=--record make signoff``. Its figures are to be the
release's.

The run takes longer than one working session here (the lane's detailed
route alone 3.5 h, its routed ECO 1.7 h), so it is made in parts: the
same command on the same clone and commit goes on from the last finished
stage, since each stage runs only when the content of its inputs changed
(stage stamps and markers, r36). This record gives the first part.

Changes before the run
----------------------

Commit ``67b0e70`` changes ``scripts/signoff.sh`` alone, and no input of
any stage: the two partitions are built side by side (``make -j2``, each
detailed route on its pinned eight threads), their sign-off runs (five
cores each) go on while the top is built, and the top's run (ten cores)
goes on beside the project's own checks. Before, the partitions were
built one after the other and every sign-off run waited for the last
build, which made about fourteen hours.

The sign-off command compares the lock beside the project's root. The
clone's folder has that beside it too (a link to the same lock), so that
``lock`` is judged there as in the working checkout; without it the
check reads N/A.

Stages of the first part
------------------------

Every stage stamp of both partitions equals the one in the working build,
so every stage had the same inputs as the databases signed off in r35.
Each stage's result was compared with that build's as it came out:

.. list-table::
   :header-rows: 1

   * - Stage
     - cda_lane
     - cda_conditioner
   * - synthesis, floorplan, grid, global placement
     - same files
     - same files
   * - placement (``4_place.odb``)
     - same file
     - 3 cells mirrored the other way (``_26865_`` and two registers of
       ``g_slot[3].u_slot.log_current_6``)
   * - tree (``5_cts.odb``)
     - same file
     - differs (follows from placement)
   * - global route (``5_2_grt.odb``)
     - same summaries, DEF and route guides; the database file differs
       in a few bytes
     - differs
   * - detailed route
     - 12,902 s (r33: 12,654 s); DEF the same as r35's, SPEF the same
       but for its date line, the same 11 router markers in the same
       report and the same summary
     - 3,580 s, 0 router markers (r33: 2)

The conditioner's placement differs only where ``optimize_mirroring``
flipped three cells. Six runs of that command alone (three on one thread
and three on four) on this run's placement before mirroring all gave this
run's result, so the command repeats on one input; which difference made
r35's placement flip them the other way was not found.

The conditioner, built anew
---------------------------

Its final summary: setup +10.1 ps at SS (r35: +11.2), hold +7.7 ps at FF
(+7.1), 32,832 cells (32,798), 5,180.8 um2 (5,171.7), utilization 60.7%,
hold buffers 3.33% of cell area, 0 router markers. The ECO swapped 6
clock cells for port-register skew and 10 to balance the registers' clock
arrivals (262 to 320 ps at SS).

The ECO's closing summary read setup -734.0 ps at SS (-625.3 ps at FF) on
a single endpoint, in the session that had just swapped the gated FIFO
branch's clock gate ``g_slot[1].u_slot.u_fifo.u_out_gate.u_icg`` to SLVT;
its own path report shows +10.1 ps worst, and the final stage, reading
the same database afresh, +10.1 ps. The figure is the ECO session's
incremental timing, which was not traced further; sign-off times the
database afresh.

A sign-off run on this database outside the make run (``signoff run
signoff/cda_conditioner.toml -j 6`` with its own ``--out``, to learn
early whether the rest of the run can stand on it):
``SIGNOFF PASS cda_conditioner: 29 passed``, setup +10.1 ps, hold +7.7 ps,
power 42.42 mW, mutants 2 of 2 items (survivor: the listed equivalent
``contact_6[9]``), DRC on 36 of 130 windows. The make run makes its own
run of the conditioner later, which is the one that counts.

The lane's routed ECO started at the end of the first part and was
stopped with it, unfinished (it takes about 100 minutes); its stage runs
again from the detailed route's database.

What comes next
---------------

The same command on the same clone: the lane's detailed route (if it was
stopped), routed ECO, route repair, final and stream stages, the
partitions' views, the top, the hand-off views, the three sign-off runs
and the own checks; then ``signoff run --release`` on each level.
