r05: lane shape for a die of 1.3 to 1
=====================================

With the lane kept at the plan's aspect ratio of 104 to 96, the lane netlist of
49,366 cells gave a lane of 136.9 x 126.6 um, and the top die would have been
about 340 x 275 um, 1.24 to 1. The requirements ask for a rectangle near 1.3 to
1 with the long side south.

The channels are fixed at 10 um and the south strip at 12 um, so the die's
shape follows from the lane's shape and the conditioner column's width, which
in turn depends on the lane's height. The lane floorplan now reads the
conditioner's synthesis report, estimates the column's area at 53% with its
scan flops and table keep-outs (11,998 um2, against 12,010 um2 laid out), and
chooses the lane height by bisection so that the die comes out at 1.3 to 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane outline
     - Conditioner outline
     - Top die
     - Lane WNS
   * - r04
     - 136.9 x 126.6 um
     - (not laid out)
     - about 340 x 275 um, 1.24 to 1 (estimate)
     - -0.9 ps
   * - r05
     - 140.6 x 123.4 um
     - 47.3 x 256.8 um
     - 349.1 x 269.5 um, 1.30 to 1
     - -1.0 ps
