r15: slew margin at global route
================================

Sign-off of the r13 partitions found slew misses that the flow's own
global-route report had shown smaller or not at all. In the lane, 32 pins
missed 320 ps at global route and 105 after detailed route, the worst at
``place2799/A`` (412 ps at global route, 549 ps routed). The global route
stage repaired slew with a 10% margin before setup and hold repair, and
those repairs then loaded the nets again.

The run below changes the global route stage in three ways: a buffer on
each output port that a logic cell drives (``scan_out[0]`` in both
partitions), a slew and capacitance margin of 20%, and a second
``repair_design`` after hold repair. It started from the r13 clock trees.

.. list-table:: Global route, before and after
   :header-rows: 1

   * - Figure
     - Lane r13
     - Lane r15
     - Conditioner r13
     - Conditioner r15
   * - Slew misses in the stage's report
     - 32
     - 0
     - not counted
     - 0
   * - Setup worst slack, slow
     - -2.4 ps
     - -1.1 ps
     - +13.4 ps
     - +3.3 ps
   * - Hold worst slack, fast
     - +9.9 ps
     - +5.7 ps
     - +6.7 ps
     - +8.9 ps
   * - Hold buffers
     - 5.66%
     - 5.75%
     - 9.08%
     - 9.14%
   * - Cell area
     - 8,188.1 um2
     - 8,203.1 um2
     - 5,330.2 um2
     - 5,337.5 um2

The detailed routes were stopped unfinished (the conditioner's after its
initial route, at 14,355 markers) to free the machine for sign-off of r13.
Nothing after global route was judged, and whether the routed slews stay
under 320 ps is still open. The r13 databases, routed with the old stage,
are the ones signed off in r24.
