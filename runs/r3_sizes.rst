Partition sizes at 256, 512 and 1,024 contacts a lane
=====================================================

Design review item R3 asks whether both partitions elaborate and synthesize
across the range of ``CONTACTS_PER_LANE`` that the RTL accepts, and whether
the macro counts follow the plan's rule. A lane must hold
``CONTACTS_PER_LANE / 64`` ``fakeregfile_128x64`` macros, and the
conditioner ``4 * max(1, CONTACTS_PER_LANE / 512)`` ``fakeram_256x64``
tables.

You run it with::

    scripts/sizes.sh              # 256, 512 and 1,024
    scripts/sizes.sh --selftest   # 2,048, which must fail

Each run reads the partition's RTL with ``read_slang -G
CONTACTS_PER_LANE=N``, then runs ``hierarchy -check``, ``synth -flatten``,
``dfflibmap`` and ``abc`` on the LVT SS libraries, and ``stat``. The macros
and the clock gate cell stay black boxes from their Liberty views. Note that
``hierarchy -chparam`` cannot set the parameter, because ``read_slang`` has
already elaborated the module with its default::

    ERROR: Module `cda_lane' is used with parameters but is not parametric!

Results
-------

All six syntheses elaborated and gave the expected macro counts. The six
runs took 1 minute 42 seconds, three at a time.

.. list-table::
   :header-rows: 1

   * - Partition
     - ``CONTACTS_PER_LANE``
     - Cells
     - Cell area (um2)
     - Flops
     - Clock gates
     - Macros
     - Expected
   * - ``cda_lane``
     - 256
     - 45,744
     - 6,131
     - 7,737
     - 38
     - 4
     - 4
   * - ``cda_lane``
     - 512
     - 46,502
     - 6,208
     - 7,776
     - 42
     - 8
     - 8
   * - ``cda_lane``
     - 1,024
     - 47,044
     - 6,283
     - 7,815
     - 50
     - 16
     - 16
   * - ``cda_conditioner``
     - 256
     - 22,640
     - 3,596
     - 7,236
     - 151
     - 4
     - 4
   * - ``cda_conditioner``
     - 512
     - 22,640
     - 3,596
     - 7,237
     - 151
     - 4
     - 4
   * - ``cda_conditioner``
     - 1,024
     - 23,113
     - 3,652
     - 7,242
     - 155
     - 8
     - 8

Across the whole range the lane's cell count moves by 2.8% and the
conditioner's by 2.1%. Only the macros scale. The chip therefore carries 20,
36 and 72 macros at the three sizes, as the plan's table says.

These cell counts come from ABC's default script and are lower than those of
the flow, whose synthesis maps for speed. At 512, the flow's
``synth_stat.txt`` gives 49,374 cells and 7,813 flops for the lane, and
28,293 cells and 7,237 flops for the conditioner.

Bad input
---------

At 2,048 contacts a lane, past the RTL's range, the check fails on both
partitions, once on elaboration and once on the macro count::

    sizes: FAIL: cda_lane at CONTACTS_PER_LANE=2048 does not elaborate or synthesize
    rtl/cda_lane_input.sv:59:30: error: cannot select range of [10:0] from 'logic[9:0]' [-Wrange-oob]
    cda_conditioner      2048    23113     3652     7242    155       8       16  FAIL

Not checked
-----------

Only 512 is floorplanned, placed and timed. The sizes 256 and 1,024 were not
placed, and no timing was run at any size here.
