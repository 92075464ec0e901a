.. list-table:: Placed sizes at 941 ps, slow corner (placement of run r40)
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells placed
     - Cell area (um2)
     - Utilization
     - Flops
     - Clock gates
     - Setup WNS
   * - ``cda_lane``
     - 130.0 x 115.8
     - 40,886
     - 6,025
     - 53.1%
     - 6,694
     - 42
     - -0.3 ps
   * - ``cda_conditioner``
     - 50.2 x 241.7
     - 28,347
     - 4,555
     - 53.4%
     - 7,237
     - 151
     - 0 ps
   * - ``cda_top`` (own logic)
     - 349.1 x 269.5
     - 5,880
     - 989
     - 9.8% of the die
     - 1,639
     - 29
     - 0 ps

Cells placed leave out taps and count scan flops, clock gates and the buffers
of repair. The whole design places 229,148 cells (four lanes, the
conditioner and the top) and 36 macros. This is about 1.8 times the
requirements' estimate of 125,000, because each lane needs about 49,000
cells (within the specification's planned size of 48,000 and its 1.5 times
margin at synthesis) against the estimate of 24,000. The lane's update
pipeline holds about 7,800 flops and its multipliers most of the rest.
``CONTACTS_PER_LANE`` cannot bring the count nearer, because it moves the
lane by under 3% over its whole range (``runs/r3_sizes.rst``), so 512 is kept
for its 36 macros.

Slack at placement is with scan flops, clock gates, 5% on-chip variation and
the uncertainty in, on ideal clocks and estimated wires. The macros' timing
rests on typical-only views, so those paths are estimates.
