r24: the top to GDS on the routed partitions, and sign-off of every level
=========================================================================

The top was rebuilt from synthesis with partition views written from the
partitions' detailed-route databases of r13 (``ABSTRACT_STAGE=5_3_drt``, each
corner in a session of its own), then taken through the H-tree, global and
detailed route, fill and stream (``make top-final``). Its sign-off read the
views written again from the partitions' final databases, which differ from
the routed ones by the 27 SLVT swaps of the ECO.

Detailed route ended clean after 53 minutes, but the stage then stopped on
its own trunk check and make deleted the database. The database that the
check had saved was taken through the rest of the stage unchanged. The check
now writes its verdict to ``reports/5_3_drt_trunk.txt``, which
``make check-trunk`` judges::

   check-trunk: FAIL clock_west_channel: 30.124 um on M5 from (145.344, 38.448) to (145.368, 68.572)
   check-trunk: FAIL clock_west_channel: 32.043 um on M3 from (146.196, 6.426) to (146.214, 38.469)

The west channel's trunk left its M7 guide for its lowest 62 um, below the
M5 band that the stage blocks. That part of the trunk is slower, so the
conditioner's and the west lanes' taps arrive late.

.. list-table:: Top after detailed route (flow figures on extracted wires)
   :header-rows: 1

   * - Figure
     - Global route
     - Final
   * - Setup WNS / TNS, slow
     - -28.4 / -28.4 ps
     - -48.0 / -54.1 ps
   * - Hold worst slack, slow / fast
     - +29.4 / +10.0 ps
     - +8.0 / -3.1 ps
   * - Tap arrival spread, slow / fast
     - 0.5 / 0.6 ps
     - 29.2 / 24.4 ps
   * - Top registers from the partitions' mean, slow
     - +6.6 ps
     - -1.9 ps
   * - Flop arrival across the levels, slow
     - 356.7 to 450.6 ps
     - 355.5 to 471.6 ps
   * - Cells, cell area
     - 8,243, 1,263.8 um2
     - 8,243, 1,263.8 um2
   * - Hold buffers
     - 6.80%
     - 6.80%
   * - Router markers
     - 
     - 0

Sign-off (``signoff run signoff/NAME.toml --record``) of each level on these
databases gave the following. The partitions' failing items are listed in
``tb/pending``. The top passed the bench, gate simulation, coverage, mutants,
crossings, equivalence, LVS and routing.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold slack
     - Power, IR drop
     - Failed checks
   * - ``cda_lane``
     - FAIL
     - +5.0 / +0.5 ps
     - 69.9 mW, 0.32%
     - electrical (105 slew pins, ``scan_out[0]`` unbuffered), clocks (one clock pin at 64.3 ps against 60 ps at TT), routing (one short), structure (idle ports, since listed), mutants (24 of 30)
   * - ``cda_conditioner``
     - FAIL
     - +15.7 / +4.8 ps
     - 42.1 mW, 0.32%
     - electrical (4 slew pins, ``scan_out[0]``), clocks (port skew 53.7 ps against 47.05 ps, 35 clock pins over 60 ps at TT), mutants (25 of 30)
   * - ``cda_top``
     - FAIL
     - -0.9 / -3.1 ps
     - not judged
     - slack (one setup endpoint, the conditioner's ``scan_out[1]`` to its port, 22 hold endpoints at FF), electrical (6 slew pins), clocks (11 clock pins up to 149.8 ps at TT), drc (2,441 M6 width markers at the M5 to M8 via stacks, 18 on the trunk's double width), power and IR (workload ran ``reg_clk`` at 2 ns), levels (the partitions fail)

Flat timing (``make flat-timing``) read every level's final netlist and
parasitics, each partition copy by its path. In function mode at the slow
corner, setup missed by 84.2 ps on scan paths (``scan_in`` and ``scan_out``
ports, which case analysis does not cut at the scan flops' SI pins) and hold
passed at +8.0 ps. At the fast corner setup passed and hold missed by 3.1 ps,
as at the top alone. Flop skew across the hierarchy was 119.1 ps at the slow
corner (93.0 ps fast), from the top's sample buffer at 370.1 ps to the
conditioner's configuration write data at 489.2 ps. Insertion delay was
489.2 ps. The conditioner's configuration inputs spend up to 36.7% of the
period inside it, against 35%, because each passes hold buffers before its
flop. Every lane port kept its share.
