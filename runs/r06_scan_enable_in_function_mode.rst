r06: scan enable timed at the core clock
========================================

The first top placement missed setup by 155.6 ps (TNS -1400.7 ps), on the
path from ``scan_enable`` into each partition::

   Startpoint: scan_enable (input port clocked by clk)
   Endpoint: u_conditioner (rising edge-triggered flip-flop clocked by clk)
                        470.5  470.5 v input external delay
                               656.8   data arrival time
                      -411.8  501.2   library setup time
                              -155.6  slack (VIOLATED)

In function mode the scan ports carry half the period at the top, and each
partition had given ``scan_enable`` the same half period outside it, so the top
port, the top's buffers and the partition's own enable tree (412 ps in the
conditioner's timing model) shared one period twice. The conditioner alone had
shown the same tree as its worst path in r03 (+1.7 ps).

``scan_enable`` is held at 0 by case analysis in every function-mode SDC and
at 1 in every shift-mode SDC. The port delays stay in both files. Hold on the
shift paths is not repaired at placement and is left to the clock-tree stage.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before
     - WNS after (r07)
   * - ``cda_conditioner``
     - 0.0 ps (worst +1.7)
     - 0.0 ps (worst +63.9)
   * - ``cda_lane``
     - -1.0 ps
     - 0.0 ps (worst 0.0)
   * - ``cda_top``
     - -155.6 ps
     - 0.0 ps (worst +48.5)
