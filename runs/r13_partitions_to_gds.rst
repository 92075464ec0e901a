r13: partitions from the clock tree to GDS
==========================================

Both partitions were rebuilt from synthesis on a new build machine with the
committed flow (``make lane-final conditioner-final``). Synthesis, floorplan,
placement and the clock tree gave exactly the figures of r07, r09 and r11, so
the flow repeats at its pinned thread counts. Global route met the channel
budget of r10 with no overflow at either level. Detailed route ran on eight
threads in each partition, side by side with other work, and took 97 minutes
for the lane and 80 for the conditioner::

   [INFO DRT-0199]   Number of violations = 18194.    (lane, initial route)
   [INFO DRT-0199]   Number of violations = 3107.     (after the 2nd pass)
   [INFO DRT-0199]   Number of violations = 25.
   drt: 1 violations after detailed route

The lane keeps one short on M4 between a net and the obstruction of
``u_state.g_bank[2].u_low``, at (74.10, 24.34) um. The conditioner routed
clean.

.. list-table:: Partitions after detailed route and the ECO (extracted wires, both corners in one session)
   :header-rows: 1

   * - Figure
     - Lane, routed
     - Lane, final
     - Conditioner, routed
     - Conditioner, final
   * - Setup worst slack, slow
     - +0.6 ps
     - +5.0 ps
     - -3.1 ps
     - +16.8 ps
   * - Hold worst slack, slow / fast
     - +20.0 / +0.6 ps
     - +20.0 / +0.6 ps
     - +22.4 / +4.8 ps
     - +22.4 / +4.8 ps
   * - Clock latency, slow
     - 196.8 to 292.1 ps
     - same
     - 190.0 to 311.1 ps
     - same
   * - Cells, cell area
     - 58,030, 8,188.1 um2
     - same
     - 36,167, 5,330.2 um2
     - same
   * - Hold buffers
     - 5.66%
     - 5.66%
     - 9.08%
     - 9.08%
   * - SLVT
     - 740 (1.3%)
     - 760 (1.3%)
     - 128 (0.4%)
     - 136 (0.4%)
   * - Router markers
     - 1
     - 1
     - 0
     - 0

The ECO between detailed route and fill was first a routed one: port
buffers, ``repair_design`` and ``repair_timing`` on the extracted wires,
legalization of the new cells only, and a detailed route of the changed nets.
Its router stopped again and again on pins of untouched cells that had lost
their access points, each time after 5 to 30 minutes::

   [ERROR DRT-1231] Pin u_input_fifo.entry\[158\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_slot\[1\].u_slot.u_fifo.entry\[81\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_update.coefficient_product_19\[28\]$_DFF_P_/D does not have access point

Taking the wires off those nets and routing again gave a new such pin each
time, and the violations rose from 990 to 1,560 in the conditioner and from
1,976 to 4,318 in the lane. The runs were stopped after an hour. The ECO
(``flow/scripts/eco.tcl``) now swaps the cells of paths with less than 5 ps
of setup slack to their SLVT twins, where hold has 15 ps to spare. A twin
differs only in its implant layer, so the routing stands. It took 7 cells in
the conditioner and 20 in the lane, and about a minute each.

Not fixed by the ECO, because each needs a new cell and so the router: the
conditioner's ``scan_out[0]``, which the last chain flop drives with no
buffer, four conditioner pins whose slew is 375 ps against 320 ps, and the
lane's short. Sign-off of both partitions on these final databases is in
r14.
