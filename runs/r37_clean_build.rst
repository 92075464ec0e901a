r37: make signoff from a clean checkout
=======================================

Every level had signed off (lane and conditioner in r35, top in r36), but
on databases that had been built stage by stage over several runs. r37 is
the full ``make signoff`` from a clean checkout with an empty ``build/``:
a clone of commit ``67b0e70`` in a folder of its own, started with
``SIGNOFF_FLAGS=--record make signoff``. Its figures are release 1.0's.

The run takes longer than one working session here (the lane's detailed
route alone 3.5 h, its routed ECO 1.5 h), so it was made in two parts: the
same command on the same clone and commit goes on from the last finished
stage, since each stage runs only when the content of its inputs changed
(stage stamps and markers, r36). The first part ended with the lane's
routed ECO unfinished; the second went on from the lane's detailed-route
database to the end.

Result: the make run ends with ``signoff: every step passed`` and exit
status 0. ``signoff run`` ends in ``SIGNOFF PASS`` for ``cda_lane``,
``cda_conditioner`` and ``cda_top`` (whose ``levels`` check passes on the
partitions' runs), every own check passes, and each level's release run
(``--release``) then passes on the same databases.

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

Second part
-----------

The same command on the same clone, started at 19:58 on the second day
(``SIGNOFF_FLAGS=--record make signoff``; log kept outside the
repository). Stages and checks, in the order that ``scripts/signoff.sh``
runs them:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``cda_lane`` routed ECO, route repair, final, stream
     - 5,450 s, 81 s, 79 s, 13 s
     - final DEF and netlist the same files as r35's, SPEF the same but
       for its date line, the stream's DEF the same and the GDS the same
       geometry (KLayout's layout compare); final stage: setup +3.1 ps at
       SS, hold +0.5 ps at FF, 61,319 cells, 0 router markers
   * - partition views, one corner a session
     - 28 s, 25 s, 25 s (lane); 20 s, 18 s, 19 s (conditioner)
     - the lane's LEF and three timing models the same files as r35's
   * - ``cda_top``, synthesis to stream, on those views
     - about 30 min (detailed route 1,375 s)
     - setup +18.0 ps at SS, hold +3.8 ps at FF, 0 router markers,
       8,138 cells, hold buffers 4.39% of cell area (r36: 8,575 cells,
       7.04%)
   * - hand-off views of every level, read back
     - about 4 min
     - ``check-handoff: PASS``
   * - sign-off runs of the lane and the conditioner (five cores each,
       beside the top's build)
     - 57 min, 48 min
     - ``SIGNOFF PASS`` each (table below)
   * - floorplan check, scan shift (lane, conditioner, top's twelve
       chains at its pins, on the final netlists), four-state reset,
       targets, trunk, flat timing
     - 16 min, beside the top's sign-off run
     - every one passes (figures below)

The top's build differs from r36's: the conditioner's views changed with
its three mirrored cells, and the top's tree stage flips cells too
(README, "What is open"). Its tree stage gave 633 hold buffers (r36's
run of the stage: 787), and the routed ECO swapped 61 clock cells for
port-register skew and 67 cells to SLVT with no new cell.

Sign-off runs of the partitions
-------------------------------

``signoff run signoff/LEVEL.toml -j 5 --record`` from the make run::

   SIGNOFF PASS cda_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cda_conditioner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(``record`` reads N/A in a ``--record`` run: it writes the figures rather
than comparing them.) Figures from each run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cda_lane`` (r35)
     - ``cda_conditioner`` (r35)
   * - setup slack, SS
     - +2.9 ps (+2.9)
     - +10.1 ps (+11.2)
   * - hold slack, FF
     - +0.15 ps (+0.15)
     - +7.7 ps (+7.1)
   * - clock-pin slew, TT
     - 41.6 ps (41.6)
     - 50.4 ps (40.6)
   * - port-register skew
     - 22.2 ps (22.2)
     - 26.7 ps (26.4)
   * - IR drop
     - 0.29% (0.29%)
     - 0.27% (0.27%)
   * - power (SS, workload)
     - 68.44 mW (68.44)
     - 42.42 mW (42.42)
   * - cells, cell area
     - 61,319, 8,478.3 um2 (the same)
     - 32,832, 5,180.8 um2 (32,798, 5,171.7)
   * - mutants (own draw)
     - 93.3%, control 95% (the same)
     - 96.7%, control 100% (the same)

The lane's figures are r35's, as its layout is. The conditioner's clock
slew rose by 9.8 ps, under the 60 ps bound, with its rebuilt tree.

The top's sign-off run
----------------------

``signoff run signoff/cda_top.toml -j 10 --record`` from the make run,
after both partitions' runs (58 minutes)::

   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cda_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cda_top`` r37
     - r36
   * - setup slack, SS
     - +18.0 ps
     - +24.0 ps
   * - hold slack, FF
     - +4.2 ps
     - +3.8 ps
   * - clock-pin slew, TT
     - 27.4 ps
     - 29.5 ps
   * - port-register skew
     - 24.8 ps
     - 30.1 ps
   * - IR drop, VDD and VSS
     - 0.48%, 0.58%
     - 0.44%, 0.48%
   * - power (SS, workload, ``reg_clk`` at 10 ns)
     - 319.3 mW
     - 319.4 mW
   * - cells, cell area
     - 8,138, 1,282.6 um2
     - 8,575, 1,313.2 um2
   * - DRC
     - 0 markers on 189 of 945 windows (109,419 in 18 stock rules not
       judged)
     - the same counts
   * - mutants (top draw)
     - 28 of 30, control 17 of 20
     - the same
   * - coverage
     - 879 of 881 lines, 428 of 429 branches
     - the same

The worst signal slew is 310.6 ps at ``input249/Y`` (bound 320 ps). The
VSS drop rose with the top's new hold buffers and placement (its worst
point is ``delaybuf_4_clk``), under the 2% share.

Own checks
----------

Run by ``scripts/signoff.sh`` beside the top's sign-off run, every one on
the final databases of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``
     - PASS at every level (placed utilization 53.0% and 53.3%, macro
       and pin positions, 2 chains a partition covering every scan flop,
       die 349.1 x 269.5 um, channels at most 11.92 um)
   * - scan shift, final netlists
     - PASS: the lane's 2 chains (3,907 and 3,906 flops), the
       conditioner's 2 (3,619 and 3,618) and the top's 12 at its pins
       (7,814 cycles at 10 ns)
   * - four-state reset (``scripts/xcheck.sh``)
     - PASS
   * - ``make check-targets``
     - PASS: utilization 52.97% and 53.26%, hold buffers 8.33%, 3.33%
       and 4.39%, SLVT 1.45%, 0.44% and 2.56%, widest channel 11.922 um,
       tap spread 18.0 ps at SS and 12.5 ps at FF
   * - ``make check-trunk``
     - PASS
   * - ``make flat-timing``
     - PASS. Function mode: setup +7.3 ps at SS and +222.0 ps at FF, hold
       +10.9 ps and +4.2 ps, flop skew 83.3 ps and 68.3 ps, insertion
       delay 490.8 ps and 315.6 ps, every port budget (conditioner inputs
       32.5% of 35%). Shift mode: setup +4,540.3 ps and +4,689.1 ps, hold
       +28.0 ps and +11.0 ps.
   * - ``make check-handoff``
     - PASS, every view of every level read back

The worst flat setup path (+7.3 ps) lies inside each lane
(``u_update.scale_distance_11[0]`` to ``u_update.u_wait.g_stage[0]``).

Worst paths
-----------

Sign-off's ``slack`` items, function mode::

   cda_lane         setup SS  +2.862 ps  slot_logval[13] to u_input.arrival[27]$_DFF_P_/D
   cda_lane         hold FF   +0.151 ps  slot_contact[0] to u_input.arrival[46]$_DFF_P_/D
   cda_conditioner  setup SS  +10.147 ps g_slot[1].u_slot.u_fifo.read_pointer[0]$_SDFF_PP0_/QN to slot1_logval[1]$_DFF_P_/D
   cda_conditioner  hold FF   +7.728 ps  u_input_fifo.entry[30]$_DFF_P_/QN to g_slot[0].u_slot.sample_1[30]$_DFF_P_/D
   cda_top          setup SS  +18.008 ps u_merger.g_lane[3].u_fifo.read_pointer[0]$_SDFFE_PN0P_/QN to result_data[12]$_DFF_P_/D
   cda_top          hold FF   +4.194 ps  reg_wdata[4] to request_wdata[4]$_DFF_P_/D

Flat timing across every level on extracted parasitics (``make
flat-timing``), the two worst paths of each mode and corner::

   flat_timing: func slow setup: WNS 7.3 ps, TNS 0.0 ps, bound WNS at least 0: pass
   flat_timing:   setup     7.3 ps  u_lane1/u_update.scale_distance_11[0]$_SDFF_PP0_/QN -> u_lane1/u_update.u_wait.g_stage[0].q[143]$_DFF_P_/D
   flat_timing:   setup     7.3 ps  u_lane3/u_update.scale_distance_11[0]$_SDFF_PP0_/QN -> u_lane3/u_update.u_wait.g_stage[0].q[143]$_DFF_P_/D
   flat_timing: func slow hold: WNS 10.9 ps, TNS 0.0 ps, bound WNS at least 0: pass
   flat_timing:   hold    10.9 ps  u_merger.g_lane[1].u_fifo.entry[60]$_DFF_P_/QN -> u_merger.g_lane[1].u_fifo.entry[74]$_DFF_P_/SI
   flat_timing:   hold    13.6 ps  u_lane3/stage_contact[59]$_DFF_P_/QN -> u_lane3/stage_contact[68]$_DFF_P_/D
   flat_timing: func fast setup: WNS 222.0 ps, TNS 0.0 ps, bound WNS at least 0: pass
   flat_timing:   setup   222.0 ps  result_ready -> u_merger.u_output_gate.u_icg_clone/ENA
   flat_timing:   setup   228.5 ps  result_ready -> u_class_counters.g_counter[3].u_gate.u_icg/ENA
   flat_timing: func fast hold: WNS 4.2 ps, TNS 0.0 ps, bound WNS at least 0: pass
   flat_timing:   hold     4.2 ps  reg_wdata[4] -> request_wdata[4]$_DFF_P_/D
   flat_timing:   hold     4.5 ps  reg_wdata[2] -> request_wdata[2]$_DFF_P_/D
   flat_timing: shift slow setup: WNS 4540.3 ps, TNS 0.0 ps, bound WNS at least 0: pass
   flat_timing:   setup  4540.3 ps  result_ready -> u_class_counters.g_counter[3].u_gate.u_icg/ENA
   flat_timing:   setup  4550.0 ps  result_ready -> u_class_counters.g_counter[2].u_gate.u_icg/ENA
   flat_timing: shift slow hold: WNS 28.0 ps, TNS 0.0 ps, bound WNS at least 0: pass
   flat_timing:   hold    28.0 ps  u_conditioner/cfg_addr_q[9]$_DFF_P_/QN -> u_conditioner/cfg_addr_q[7]$_DFF_P_/SI
   flat_timing:   hold    29.7 ps  u_conditioner/cfg_wdata_q[17]$_DFF_P_/QN -> u_conditioner/cfg_addr_q[13]$_DFF_P_/SI
   flat_timing: shift fast setup: WNS 4689.1 ps, TNS 0.0 ps, bound WNS at least 0: pass
   flat_timing:   setup  4689.1 ps  result_ready -> u_merger.u_output_gate.u_icg_clone/ENA
   flat_timing:   setup  4695.6 ps  result_ready -> u_class_counters.g_counter[3].u_gate.u_icg/ENA
   flat_timing: shift fast hold: WNS 11.0 ps, TNS 0.0 ps, bound WNS at least 0: pass
   flat_timing:   hold    11.0 ps  u_conditioner/cfg_wdata_q[17]$_DFF_P_/QN -> u_conditioner/cfg_addr_q[13]$_DFF_P_/SI
   flat_timing:   hold    11.0 ps  u_conditioner/cfg_addr_q[9]$_DFF_P_/QN -> u_conditioner/cfg_addr_q[7]$_DFF_P_/SI
   flat_timing: func slow flop_skew: 83.3 ps over 40041 flops (u_sample_buffer.landed_data[112]$_DFF_P_/CLK 407.5 ps to u_lane0/u_update.u_wait.g_stage[4].q[118]$_DFF_P_/CLK 490.8 ps), bound at most 100 ps: pass
   flat_timing: func slow insertion_delay: 490.8 ps from the clk port to u_lane0/u_update.u_wait.g_stage[4].q[118]$_DFF_P_/CLK, bound at most 600 ps: pass
   flat_timing: func fast flop_skew: 68.3 ps over 40041 flops (u_sample_buffer.landed_data[117]$_DFF_P_/CLK 247.3 ps to u_lane0/u_update.keep[770]$_DFF_P_/CLK 315.6 ps), bound at most 100 ps: pass
   flat_timing: func fast insertion_delay: 315.6 ps from the clk port to u_lane0/u_update.keep[770]$_DFF_P_/CLK, bound at most 600 ps: pass

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` on the same clone and
databases, each with its own ``--out``, after the level's ``--record``
run had written ``runs/signoff.csv`` (the lane's and the conditioner's
on four cores each beside the top's sign-off and release runs, the
top's on eight cores)::

   cda_conditioner (95 min):
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cda_conditioner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   cda_lane (103 min):
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cda_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   cda_top (77 min):
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cda_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars fail any open item, that is a failing check on the
pending list; none stands at any level. Each ``record``
item compares the run's figures with ``runs/signoff.csv`` as the
``--record`` runs above wrote it, which this commit carries.
