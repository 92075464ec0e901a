r07: placement of all three levels
==================================

All three levels were built from synthesis to detailed placement in one
``make -j2 place abstracts`` (10 minutes 12 seconds on 8 threads), with scan
flops, clock gates, 5% derates, the 10% derate on the typical-only macros and
the uncertainties in, at the slow corner with ideal clocks. The partitions'
timing models at the slow, typical and fast corners were written in one
session each and read by the top at the slow corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Outline
     - Utilization
     - Setup WNS / TNS
     - Worst setup slack
     - Hold (ideal clocks)
   * - ``cda_lane``
     - 49,374
     - 140.6 x 123.4 um
     - 52.9%
     - 0.0 / 0.0 ps
     - 0.0 ps
     - +10.7 ps
   * - ``cda_conditioner``
     - 28,293
     - 47.3 x 256.8 um
     - 53.0%
     - 0.0 / 0.0 ps
     - +63.9 ps
     - +3.0 ps
   * - ``cda_top``
     - 5,545
     - 349.1 x 269.5 um
     - 9.8% of the channels
     - 0.0 / 0.0 ps
     - +48.5 ps
     - +15.3 ps

The lane's worst path runs from the record stage to the result FIFO, 27
stages::

   Startpoint: u_update.u_record.shift_low_23[9]$_DFF_P_
   Endpoint: u_result.entry[205]$_DFF_P_
                               0.0   slack (MET)

The conditioner's worst path is the slot output budget
(``slot3_var[7]`` to its port, 75% of the period outside), and the top's is
``result_valid`` to its port against the 470 ps output delay. SLVT is 0.2% of
the lane's cells and none of the others'.

Global placement stopped at its overflow target of 0.10 on every level. Its
routability estimate gave a weighted congestion of 1.41 in the lane, 1.18 in
the conditioner and 0.92 at the top, so the lane is the one to watch at global
routing.

Not run at this stage: clock tree, hold repair, routing, DRC, extraction and
flat timing. The hold figures are with ideal clocks. ``signoff run --early``
passed on the placed database of every level (lock, taps, exceptions,
constrained and sdc). At the top it notes that ``rst_n`` and ``reg_rst_n`` are
timed by their ``set_max_delay`` alone, with no port budget.
