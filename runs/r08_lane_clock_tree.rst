Lane clock tree
===============

The first clock tree of ``cda_lane`` (``make lane-cts``, ``flow/scripts/cts.tcl``)
was built from the lane's clock pin on the placed database of run r07, with
the SDC sourced again after the tree and setup and hold repaired at the slow
and fast corners in one session.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 placement (ideal clocks)
     - r08 clock tree
   * - Slow setup worst slack
     - 0.0 ps
     - +9.5 ps
   * - Slow hold worst slack
     - +10.7 ps
     - +19.2 ps
   * - Fast setup worst slack
     - not timed
     - +94.2 ps
   * - Fast hold worst slack
     - not timed
     - +7.7 ps
   * - Cells
     - 48,790
     - 57,297 (5,986 hold buffers, 2,308 clock buffers)
   * - Cell area
     - 7,201 um2
     - 8,081 um2 (59.3% of the core)
   * - Hold buffer area
     - none
     - 436 um2, 5.4% of cell area (limit 10%)
   * - SLVT share
     - 0.2%
     - 0.9%

The tree's latency at the flops runs from 126 ps to 301 ps (rising edge), a
skew of 175 ps inside the lane alone. This is over the specification's 100 ps
for flop skew across the hierarchy, so the tree must be balanced better
before the top's H-tree is built on it. The latest arrival is at the bank
read registers beside the macro row. Routing and the conditioner's tree have
not been run yet, so these slacks rest on estimated wires.
