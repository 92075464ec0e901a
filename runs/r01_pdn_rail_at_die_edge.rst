r01: lane power grid with rails on the die edge
===============================================

The first lane netlist (47,023 cells) gave an outline of 134.8 x 124.7 um, wider
than the row of eight register files, so a strip of rows ran east of the macro
row down to the south edge of the die. The power grid stage stopped::

   [WARNING PDN-0195] Removing 930 via(s) between M1 and M2 at (117.6660 um, 0.0010 um) for VSS
   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (102.6720 um, 0.0010 um) for VSS
   [ERROR PSM-0069] Check connectivity failed on VSS.

The core filled the die, so the VSS rail of the lowest row lay half outside the
die, and pdngen removed every via on it. The cells of that row had no path to
the M5 straps.

The floorplan now leaves a margin of one row (0.27 um) above and below the core
and four sites (0.216 um) beside it, for every level. Row fragments narrower
than 5 um are removed (``tapcell -row_min_width``), which also drops the
2 um strip west of the first register file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Utilization
   * - r01
     - 3_pdn, PSM-0069
     -
     - 52.9% (floorplan)
   * - r02
     - 4_place
     - -1.1 ps
     - 54.1% (placed)
