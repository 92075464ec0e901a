r10: routing out of the register file channels
==============================================

The placer's routability estimate gave the lane a weighted congestion of 1.41
(r07). A global route of the placed lane, with the kit's layer adjustment of
0.25 on M2 to M5, ended with overflow after 50 extra iterations and 9 minutes
35 seconds::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              370624        164718           44.44%             1 /  1 / 718
   M3              500465        257898           51.53%             1 /  1 / 423
   M4              392796         78360           19.95%             2 /  1 / 475
   M5              362184         50315           13.89%             0 /  1 / 76
   Total          1626069        551291           33.90%             4 /  4 / 1692

Every overflowing gcell lay in the macro band, below 37 um and west of
101 um. Usage elsewhere was low, so the cause was local. Each
``fakeregfile_128x64`` has 212 pins on M4 along its west edge and blocks M1 to
M4 over itself, so its nets can leave only through the 4 um channel to its
west. Write data, addresses and the write mask are shared by the macros of
every bank, and their Steiner trees ran straight across the macros, which was
the horizontal overflow in gcells of no capacity (1,123 of the 1,689
entries). The rest was vertical, in the channels. A channel holds about 111
M3 tracks and about 73 free M5 tracks between the supply straps, and
carries about 148 nets at its north end (64 read data, 64 write data, 14
address, 4 control and clock, and one write-mask net once each register file
has its own tie cell, r09). At 75% of the tracks that is more than the
channel holds. At 90% it fits.

The global route stage (``flow/scripts/global_route.tcl``) therefore keeps
the stock 0.25 on M2, where the cells' pins are reached, and sets 0.10 on M3,
M4 and M5. The same global route of the placed lane then had no overflow and
took 2 minutes 30 seconds. Cell padding and a lower placement density were not
needed, and were not tried, because the congestion outside the channels was
low.

The stage routes, repairs slew and capacitance, setup (5 ps margin) and hold
(10 ps margin) on global-route parasitics at both corners, and routes the
changed nets again.

.. list-table:: Lane at global route, r10 (on the r09 tree)
   :header-rows: 1

   * - Figure
     - First route
     - After repair
   * - Overflow
     - 0
     - 0 (no congestion report written by the incremental route)
   * - Setup WNS / TNS, slow
     - -33.5 / -2,030.8 ps
     - -2.6 / -3.5 ps
   * - Hold WNS, slow / fast
     - +10.9 / -3.9 ps
     - +23.8 / +3.6 ps
   * - Clock latency, slow / fast
     - 218.1 to 315.0 / 130.5 to 191.2 ps
     - 218.5 to 315.0 / 131.8 to 192.4 ps
   * - Cell area, utilization
     - 8,080.5 um2, 59.3%
     - 8,186.5 um2, 60.1%
   * - Hold buffers
     - 5,986 (5.40%)
     - 6,369 (5.67%)
   * - SLVT
     - 0.9%
     - 1.3%
   * - M2 / M3 / M4 / M5 usage
     - 42.7 / 44.0 / 20.6 / 14.3%
     -

The stage took 1,164 s, of which the first route took 4 minutes 7 seconds.
Its electrical report still listed slew misses after repair, the worst at
``_57804_/A2`` (365 ps against 320 ps). The slew and capacitance repair runs
before setup and hold repair and the last incremental route, which it does not
see. It now keeps a 10% margin.
