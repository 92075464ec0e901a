r25: the top's power workload with reg_clk at 10 ns
===================================================

The top's power and IR drop were not judged in r24, because the workload
loaded its tables with ``reg_clk`` at 2 ns and the function mode signs
``reg_clk`` off at 10 ns::

   fail period/reg_clk: the workload test=workload runs reg_clk at 2 ns, and the mode func signs it off at 10 ns

Adding ``+load_period_ns=10`` to ``power.workload`` made the workload fail
on the final netlist. Sign-off quotes only the first phase's header line,
but the errors lie in the fit clear before the aligned field (phase 1)::

   error run: the workload test=workload +load_period_ns=10 fails on the final netlist: BENCH FAIL, after: 143  phase 0: 16384 beats, 2176 records expected, flags 0
      150427  check: STATUS reads 00000001 between lane 3 LANE_STATUS reads of 00000001 and 00000000
      150427  ERROR lane 3's sweep did not cover the STATUS read, so STATUS bit 1 went unchecked
      150427  ERROR STATUS bit 1 is clear while lane 3 runs its sweep

Cause
-----

The bench built by ``signoff run --only bench`` fails in the same way on the
RTL when it is given the same plusargs. The failing cycle and both errors are
the same as on the netlist, and the 2,176 and 2,048 records of both phases
match the model. The netlist is therefore not at fault. The fit-clear check
writes lane 3's ``CONTROL`` and then reads lane 3's ``LANE_STATUS``,
``STATUS`` and ``LANE_STATUS`` again, and both ``LANE_STATUS`` reads must
fall inside the lane's sweep of 128 cycles of ``clk``. The bench ran that
check with ``reg_clk`` at the load period. At 10 ns a transfer took about 72
cycles of ``clk`` (the fit clear's 12 transfers took 861 cycles), so the two
``LANE_STATUS`` reads were about 144 cycles apart, and the second one read
0. The check then failed as not run, as it is meant to.

Fix
---

The fit-clear check now runs ``reg_clk`` at 2 ns whatever the load period,
and ``+load_period_ns`` sets only the period of the table loads. Runs
without the plusarg are unchanged, because both periods were 2 ns. The
power workload is ``test=workload +load_period_ns=10``. In that run
``reg_clk`` runs at 10 ns apart from the 12 transfers of the fit clear in
phase 1, which lies after the measured window. Sign-off reads 10 ns as the
period of the run.

.. list-table:: Top power and IR drop (final databases of r24)
   :header-rows: 1

   * - Figure
     - r24 full run
     - Loads at 10 ns, old bench
     - Loads at 10 ns, this fix
   * - Workload on the final netlist
     - passes
     - ``BENCH FAIL`` (fit clear)
     - passes
   * - ``reg_clk`` period of the run
     - 2 ns (fail)
     - not reached
     - 10 ns (pass)
   * - Measured window
     - 48,923 to 56,631 ns
     - not reached
     - 130,963 to 138,671 ns
   * - Power, SS
     - 324.6 mW (not judged)
     - not reached
     - 324.6 mW
   * - IR drop, VDD (limit 2.0%)
     - not run
     - not run
     - 9.11% (57.4 mV at ``u_conditioner``)
   * - IR drop, VSS (limit 2.0%)
     - not run
     - not run
     - 10.79% (67.9 mV at ``u_lane1``)

The table loads now take 130,582 cycles of ``clk`` instead of 43,389,
so the measured field starts 82,040 ns later and keeps its 7,708 ns. Power is 324.6 mW in
both runs, because the window holds the same activity. Of that, 321.8 mW
is the partitions' own (4 x 69.92 mW and 42.12 mW from their runs) and
2.8 mW the top's cells. The eleven runs of the bench still pass. Sign-off
reported 46 s for them before the change and 47 s and 40 s in two runs
after it, on a shared and busy machine, where the project's figure is
37.3 s. The change leaves those runs' timing as it was.

Open
----

IR drop at the top fails by a wide margin::

   fail drop/VDD: 9.1108 % (at most 2), 57.4 mV at u_conditioner (175.08, 140.584)
   fail drop/VSS: 10.785 % (at most 2), 67.9 mV at u_lane1 (278.64, 73.885)

The worst nodes are the partitions' supply nodes near their centres (lanes
0 and 1 at 66 and 68 mV on VSS). The top's own cells see up to 27.7 mV on
VDD and 36.1 mV on VSS. The heaviest current, 23.2 mA, flows in
the M9 strap at the VDD bump at (190.2, 134.7) um next to the conditioner.
The top grid (1.0 um M8 straps at 5.4 um, 1.6 um M9 straps at 40 um for
each rail) had not been judged at the partitions' full load of 515 mA
before this run. A survey of ``6_final.odb`` counts 1,081 via stacks from
M5 to M8 over each lane and 768 over the conditioner on each rail, so the
partitions' pins are well joined to M8. The lateral path on M8 and M9 is
the one to analyse next. Sign-off's IR script gives both layers
0.401 ohm per square, so a 40 um length of a 1.6 um M9 strap is about
10 ohm. No change was made to the grid in this run.

Run folders: ``build/signoff/p1_load10`` (loads at 10 ns, old bench),
``build/signoff/p2_power_ir`` (power and IR with the fix),
``build/signoff/p3_power_ir`` (the same with the pending list updated:
power passes and IR drop is open) and ``build/signoff/c3_ci`` (design and
the eleven runs at RTL, 40 s).
