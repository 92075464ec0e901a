r11 and r12: conditioner hold buffers and the delay cells
=========================================================

The conditioner's first clock tree stage (r11, the same script as the lane's
r09) met setup and hold but needed 6,205 ``BUFx2_ASAP7_75t_R`` hold buffers,
8.54% of the cell area against the specification's 10%. Before repair, hold
missed by up to 66.7 ps at the slow corner and 56.6 ps at the fast corner.
The worst paths are the configuration inputs, whose budget counts from the
register nearest the mean arrival while their flops are clocked later. The
bulk are scan inputs. With the hold cells of r12 (below) taken out of its
database again, only 471 of the 7,237 scan inputs had negative hold slack,
so most buffers go to hops that have some slack but less than
the 10 ps margin.

The platform bars the ``HB*xp67`` delay cells through its ``*xp*`` pattern.
``HB4xp67`` adds 34 to 48 ps at the fast corner for 0.102 um2, against 13 to
19 ps for 0.073 um2 of ``BUFx2``, so r12 freed the LVT and RVT delay cells for
hold repair only. The repair then used ``HB4xp67_ASAP7_75t_R`` alone, too much
delay for hops that needed a few picoseconds, broke setup and did not close
hold:

.. list-table:: Conditioner after the clock tree stage
   :header-rows: 1

   * - Run
     - Hold cells
     - Hold buffers
     - Setup WNS, slow
     - Hold WNS, slow / fast
     - Cell area
   * - r11
     - ``BUFx2`` only
     - 6,205, 452.3 um2 (8.54%)
     - 0 ps (worst +21.0)
     - +19.6 / +7.4 ps
     - 5,298.1 um2
   * - r12
     - ``BUFx2`` and ``HB*xp67``
     - 4,901, 500.2 um2 (9.36%)
     - -9.8 ps
     - -4.7 / -12.4 ps
     - 5,345.9 um2

The delay cells stay barred. Both runs took about 100 s. Stitching the scan
chains again by leaf clock buffer after the tree is the next measure for this
share, and was not tried.
