Top level
---------

``cda_top`` places the conditioner and the four lanes and holds the logic
that sits between them and the pins: the sample buffer, the result merger
with its classifier and class counters, the register port with its crossing
into ``clk``, the configuration fan-out and the reset synchronizers. Every
top flop has a synchronous reset or none. Configuration registers, class
counters and wide data registers are clocked through ``cda_clock_gate``, and
every gate of a flop with a reset is enabled by ``enable | reset``. Valid
bits stay on the free clock.

.. list-table:: Units (trial synthesis, SS LVT, partitions as black boxes)
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
     - Cells
     - Flops
   * - ``cda_top_sample_buffer``
     - ``clk``
     - landing register at the pins, output register toward the conditioner
     - 403
     - 389
   * - ``cda_top_merger``
     - ``clk``
     - four 3-entry record FIFOs (``cda_top_fit_fifo``), four
       ``cda_top_classifier``, round-robin grant, output register and spare
     - 2,238
     - 880
   * - ``cda_top_class_counters``
     - ``clk``
     - four 32-bit counters
     - 534
     - 128
   * - ``cda_top_registers``
     - ``clk``
     - core side of the crossing, command register and cfg bus, top
       registers, STATUS poll
     - 567
     - 152
   * - ``cda_top_register_port``
     - ``reg_clk``
     - request and acknowledge levels, request hold register, ``reg_rdata``
     - 98
     - 85

The whole top synthesizes to 3,780 cells, of which 1,639 are flops and 29
are clock gates, before scan insertion, buffering and the clock tree. Without
wires the worst setup slack is 177 ps in ``clk``, on the path from a FIFO
read pointer through a classifier to the result register.

Sample buffer
~~~~~~~~~~~~~

A beat is accepted at the pins in a cycle in which ``sample_valid`` and
``sample_ready`` are both high, and lands in the landing register. It moves
to the output register, and so to the conditioner, in the next cycle in which
the top's registered copy of the conditioner's ``sample_ready`` is high. A
beat moves toward the conditioner in every cycle in which the output valid is
high. ``sample_ready`` is a flop. It is high when the landing register will be
free or will be emptied in the next cycle, so the port takes one beat a
cycle while the conditioner is ready.

After a core reset ``sample_ready`` stays low until every lane has raised its
``slot_ready``. A lane raises it only at the end of its initialization sweep,
so the port opens once all four sweeps are done. Counted in edges of ``clk``
from the first edge that samples ``rst_n`` high (see Resets below), the lanes
leave reset in the fifth edge and write the 128 rows of their sweep in edges
5 to 132. ``slot_ready`` rises in edge 133, the buffer's record that every
lane has finished in edge 134 and ``sample_ready`` in edge 135, at every lane
size. Edge 1 comes at most one cycle after ``rst_n`` rises, or two when the
first sample is taken while ``rst_n`` settles, so ``sample_ready`` rises at
most 136 cycles after ``rst_n``, within the 140 cycles of the interface
specification. A ``CONTROL`` write during that sweep starts it again and
opens the port later. A later sweep started by ``CONTROL`` does not close the
port, because the stream then stops at the conditioner. ``STATUS`` bit 0 is
set when both registers of the buffer are empty.

Merger
~~~~~~

Each lane's records land in a FIFO of three entries. Its ``fit_ready`` is a
flop that is high only while the FIFO is empty after the current edge, because
the lane sends from its own registered copy and two more records can arrive
after ``fit_ready`` falls. A lane therefore sends in bursts of up to three
records. In the unit test, with ``result_ready`` high, one lane alone
delivered 40 records in 82 cycles, two lanes 80 in 109, three lanes 120 in
136 and four lanes 160 in 163. The result port is full only while every lane
has records waiting, as in a field whose contacts share one pulse frame. In
the interleaved case each lane closes at most one fit in 16 cycles.

The head record of every lane is classified in parallel with the grant. The
grant goes to the first lane with a waiting record in the order that starts
after the last lane served, so lanes with waiting records are served in turn
(0, 1, 2, 3, 0, and so on) and lane 0 is first after reset. Records of one
lane leave in the order in which the lane sent them. The granted record,
completed with its lane and class, enters the output register when that is
free or is being taken, and otherwise the spare register. A record is taken
from a lane only while the spare register is empty, so ``result_ready``
enables the two registers and sets their valid bits but reaches no other
logic.

A class counter counts a record in the cycle in which it is taken at the
pins. A write to a counter and a record of that class taken in the same
cycle leave the counter at 1. A threshold write applies to records
classified from the next cycle on, and records already in the output or
spare register keep their class.

Register port and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port runs a four-phase handshake of its own between the two clocks, with
one level in each direction. The ``reg_clk`` side raises ``request`` and
loads the request hold register (``reg_write``, ``reg_addr``, ``reg_wdata``)
in the edge that takes a new ``reg_req``. It does so only when its
synchronized copy of ``acknowledge`` is low, so every handshake starts after
the previous one has ended, whatever the ratio of the clocks. The core side
synchronizes ``request`` with ``cda_sync``, copies the hold register into the
command register, performs the access and raises ``acknowledge`` with the
read data held in a register behind it. The ``reg_clk`` side synchronizes
``acknowledge``, takes the read data into ``reg_rdata``, raises ``reg_ack``
and lowers ``request`` in one edge. ``reg_ack`` falls in the edge that sees
``reg_req`` low, and the core lowers ``acknowledge`` once ``request`` has
fallen, so the return of the internal handshake overlaps that of the pins.

The command register drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` of
every partition. An access to the conditioner (``0x1000`` to ``0x1FFF`` and
``0x3000``) or to lane *n* (``0x2000 + n * 0x100`` to ``0x20FF + n * 0x100``)
raises that partition's ``cfg_req`` for one cycle and waits for its
``cfg_ack``, whose ``cfg_rdata`` is taken in that cycle. A top register is
read or written in the cycle after the command is loaded. Other addresses
finish in that cycle, read 0 and write nothing. A ``STATUS`` read reads
``LANE_STATUS`` of lanes 0 to 3 in turn over the cfg bus and returns the OR of
their bit 0 as bit 1.

.. list-table:: Register transfer latency
   :header-rows: 1

   * - Step
     - Cycles
   * - ``reg_req`` taken to ``request`` high
     - 1 edge of ``reg_clk``
   * - ``request`` to command register loaded
     - 3 edges of ``clk`` (2 in ``cda_sync``)
   * - command loaded to ``acknowledge``, top register or unmapped
     - 1 edge of ``clk``
   * - command loaded to ``acknowledge``, partition register
     - 2 edges of ``clk`` plus the partition's cycles from ``cfg_req`` to
       ``cfg_ack``
   * - command loaded to ``acknowledge``, ``STATUS``
     - 1 edge, then 4 lane reads, each 2 edges plus the lane's cycles from
       ``cfg_req`` to ``cfg_ack``
   * - ``acknowledge`` to ``reg_ack`` high
     - 3 edges of ``reg_clk`` (2 in ``cda_sync``)
   * - ``reg_req`` seen low to ``reg_ack`` low
     - 1 edge of ``reg_clk``

At 941 ps and 10 ns, ``reg_ack`` rises in the third ``reg_clk`` edge after the
one that takes ``reg_req`` whenever the core side finishes within about 9
cycles of ``clk``, which holds for the top registers (4 cycles from
``request`` to ``acknowledge`` in simulation) and for a partition that answers
within 4 cycles of ``cfg_req``. A new request can be taken 3 edges after
``reg_ack`` rose, so a transfer takes 6 cycles of ``reg_clk`` when you answer
each edge at once. A slower partition or a ``STATUS`` read (41 cycles of
``clk`` with the unit test's lane models) adds one ``reg_clk`` cycle for
every 10 ns.

These are the only signals that cross between the clocks. The timing
constraints should bound the data paths rather than cut them.

.. list-table:: Crossing paths
   :header-rows: 1

   * - From
     - To
     - Qualified by
     - Stable for at least
   * - ``request`` (``reg_clk``)
     - ``cda_sync`` in ``clk``
     - synchronizer
     -
   * - ``acknowledge`` (``clk``)
     - ``cda_sync`` in ``reg_clk``
     - synchronizer
     -
   * - ``reg_rst_n`` pin
     - ``cda_sync`` in ``clk``
     - synchronizer
     -
   * - request hold register (``reg_clk``)
     - command register (``clk``)
     - synchronized ``request``
     - 2 cycles of ``clk``
   * - read data register (``clk``)
     - ``reg_rdata`` (``reg_clk``)
     - synchronized ``acknowledge``
     - 2 cycles of ``reg_clk``

A maximum data-path delay of one ``clk`` period on the last two rows leaves
the margin shown.

Resets
~~~~~~

``rst_n`` passes through a ``cda_sync`` in ``clk`` and one more register,
which drives the top's own logic and the ``rst_n`` of all five partitions.
Each partition registers it once more. Counted in edges of ``clk`` from the
first edge that samples the new level of ``rst_n``, the top's flops take the
reset in the fourth edge and the partitions' flops in the fifth, and both
leave it by the same count. Because the first edge can see a level that is
still settling, either count can be one edge later. ``reg_rst_n`` passes
through a ``cda_sync`` in ``reg_clk``, and the port's flops take it in the
third edge of ``reg_clk``.

The core reset clears every valid bit, FIFO pointer, class counter and
threshold register and the core side of a transfer in progress. It does not
clear ``acknowledge``, because a transfer whose acknowledge is already up has
been done, and it does not clear the read data behind it. Such a transfer is
answered with its result, and a write done by it may then be reset by the
core reset. A request that the core has not finished when the reset reaches
the top is served again after the reset and only then acknowledged. The
register-port reset clears ``request`` and ``reg_ack``. An access that the
core has already started runs to its end, but its acknowledge is not raised,
because the core saw ``request`` fall during it. The core also brings
``reg_rst_n`` in through its own ``cda_sync`` and starts no access while it
is low, so that a ``request`` flop that powers up set is not served with
whatever the hold register powered up with. You must apply both resets at
power-up.

Minimum lengths
  The top needs two clean samples of ``rst_n`` low, so ``rst_n`` must stay
  low for at least 3 cycles of ``clk``. A partition enters reset one edge
  after the top, and a record or ``cfg_ack`` that it sends in that edge
  reaches the top one edge later, so the top must still be in reset then.
  The same second edge keeps the first ``slot_ready`` that the top samples
  after the reset from being one that a lane raised before it, which would
  open the sample port before the sweep. ``reg_rst_n`` also needs two clean
  samples, so it must stay low for at least 3 cycles of ``reg_clk``. With a
  single reset edge the port could start a new request while an
  acknowledge raised just before the reset is still on its way through the
  synchronizer, and take it as the answer. With two, the first request after
  the reset is decided on a sample taken at least 10 ns after ``request``
  fell, and the core drops ``acknowledge`` within 4 cycles of ``clk`` of
  that. The specified minimums of 8 cycles of ``clk`` and 4 cycles of
  ``reg_clk`` therefore cover the top with margin. What the partitions need
  inside is given in their own sections.

What the top expects of the partitions
  Each lane keeps ``slot_ready`` low during its reset and its initialization
  sweep. Each partition answers every ``cfg_req`` with exactly one
  ``cfg_ack``, also during a sweep, and a partition that is reset drops the
  request. The top issues at most one ``cfg_req`` at a time and never one
  while the partitions are still in reset.

Unit test
~~~~~~~~~

The top has no unit bench of its own. The top-level testbench drives it with
the partitions' RTL in every run (:doc:`testplan`, "Unit benches"). The
figures from unit simulation given above were taken, before integration,
with behavioural models of the partitions that are not part of the
repository. ``tests/top/synth.sh`` runs the trial synthesis above.
