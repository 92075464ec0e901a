r38: every level laid out again with the mended RTL
===================================================

Commit ``d1091c7`` changes the RTL of all three levels to mend three
defects that gave wrong records for legal input (review rows R3, S1 and
D1): the top passes ``CONTACTS_PER_LANE`` to its partitions, the
conditioner and the lanes gain the status bits that the steps for a change
of contacts wait for, and a fit is referred to its first weighted sample,
which changes the lane's state format and update. Every level therefore has
a new netlist, and r38 builds each one from synthesis with the flow of
release 1.0. The only flow change is in the lane's ECO stage
(``6dc427a``): the list of nets to route again, which named a net of r37's
netlist, is empty.

The run is ``make -j2 lane-final conditioner-final`` in the working
checkout with an empty ``build/``, started at 07:53 on the day of the
change, followed by the partitions' sign-off runs, the top and the checks
as ``scripts/signoff.sh`` runs them.

The partitions
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - cda_lane
     - cda_conditioner
   * - synthesis
     - 49,605 cells, 6,675 um2 (no scan)
     - 28,343 cells, 4,016 um2
   * - floorplan
     - utilization 52.9% with scan flops
     - 53.1%
   * - global route (after its repair)
     - 5,352 s; setup +3.0 ps at SS, hold -4.9 ps at FF (TNS -39.9 ps),
       60,778 cells, hold buffers 7.93% of cell area, overflow 0
     - 1,287 s; setup -9.6 ps at SS (one endpoint), hold -10.6 ps at FF,
       32,925 cells, hold buffers 3.36%
   * - detailed route
     - started at 09:40
     - 5,627 s, 0 router violations; setup -9.6 ps at SS (the table
       access's ``held_slot`` to a table macro's write data), hold -1.4 ps
       at FF
   * - ECO
     -
     - 127 s: 14 clock cells swapped to balance the registers' clock
       arrivals (267.7 to 332.0 ps at SS), 9 cells to SLVT, 13 to slower
       twins for hold, no new cell, no route
   * - final
     -
     - setup +14.8 ps at SS, hold +4.0 ps at FF, 32,925 cells, 0 router
       violations

Before its timing repair, the lane's global route read -135.8 ps at SS,
on paths into the register files' write data; the repair left +3.0 ps,
close to r35's figures at the same stage.

As in r37, the conditioner's ECO session printed a setup figure for its own
database that the stages after it do not read: ``eco: slow setup wns
-1061.7 ps`` from ``sta::worst_slack``, while the path report of the same
session (``5_4_eco_setup_slow.txt``) shows +15.2 ps as its worst path and
the final stage, which times the database afresh, +14.8 ps.
