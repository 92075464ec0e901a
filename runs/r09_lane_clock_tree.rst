r09: lane clock tree and the nets that placement left
======================================================

The clock tree stage (``make lane-cts``, ``flow/scripts/cts.tcl``) starts by
mending two nets of the placed lane that the placement's own repair could not
see. Both showed in the placed lane's electrical report::

   scan_enable                           320.00 30894.43 -30574.43 (VIOLATED)
   u_update.v_block_scale_6[8]$_DFF_P_/D  320.00 11512.73 -11192.73 (VIOLATED)

``scan_enable`` drove 7,856 pins with no buffer, because case analysis holds
it at 0 in function mode, so neither ``buffer_ports`` nor ``repair_design``
treated it. The stage now lifts the case analysis, puts a ``BUFx4`` input
buffer at the port and lets ``repair_design`` build the tree (119 buffers),
then sets the case analysis again. The second pin is on the single tie-high
net that synthesis leaves for the whole level. It carried the 512 write-mask
pins of all eight register files across the macro row, which has no
horizontal track. Each register file now has a tie cell of its own above its
pin channel, and the old tie keeps its two flop pins.

The tree is built from the clock pin with the clock wires estimated on M5,
``BUFx12f`` at the root and ``BUFx4`` to ``BUFx12f`` below it. The register
files stay on their clock gates' nets (``r08``). The function-mode SDC is then
read again with the tree built, so the port budgets count from the register
nearest the mean arrival, and setup (10 ps margin) and hold (10 ps margin) are
repaired at the slow and fast corners together.

.. list-table:: Lane at the clock tree stage (placement parasitics, clock wires on M5)
   :header-rows: 1

   * - Figure
     - Tree built
     - After repair
   * - Setup WNS, slow
     - -42.6 ps
     - 0 ps (worst +9.3)
   * - Hold WNS, slow / fast
     - -35.2 / -27.8 ps
     - +19.2 / +7.5 ps
   * - Clock latency, slow (every sink)
     - 207.7 to 301.9 ps
     - 206.8 to 300.9 ps
   * - Clock latency, fast
     - 125.5 to 183.2 ps
     - 126.1 to 182.7 ps
   * - Cells / cell area
     - 51,226 / 7,634.6 um2
     - 57,297 / 8,080.4 um2
   * - Hold buffers
     - 0
     - 5,987 (436.5 um2, 5.40%)
   * - SLVT
     - 0.6%
     - 0.9%

The register files are clocked at a mean of 273 ps at the slow corner, the
flops at 272 ps. The stage took 209 s on 4 threads.

Hold buffers were counted by the cell pin at the end of each chain of them.
Of 6,247 such pins, 3,932 are scan inputs, 1,894 are inputs of ``INVx1``
cells, and 82 are register file inputs. The scan chains were stitched at global placement,
before the tree existed, so neighbours on a chain often hang on different leaf
buffers, and a hop with no logic then misses the 10 ps margin by the skew and
derate between the two leaves. Stitching the chains again by leaf buffer after
the tree would remove most of the scan-input buffers. This was not tried.

Not checked here: shift-mode timing (the flow times function mode only),
clock slew at the typical corner, and the tree after routing.
