Neuquen-CDA specification
=========================

Neuquen-CDA is the charge-decay analyzer of an e-beam voltage-contrast image
computer. Four samples enter each cycle from the stream hub, are conditioned
into the log domain, and update a weighted two-parameter recursive
least-squares fit that is held for every contact in SRAM. When a contact has
seen its 16 frames, its intercept (``log2`` amplitude) and slope (decay rate)
are classified and leave as one 64-bit record. The image computer carries
eight of these blocks, one for each beamlet column group.

The design is built in ASAP7 at 1.0625 GHz (941 ps) at the slow corner (SS,
0.63 V, 100 C). It is a top level, ``cda_top``, with two hardened
partitions: ``cda_conditioner``, placed once, and ``cda_lane``, placed four
times. What you see at the ports and registers is specified in
:doc:`interface`. This document gives the structure, the formats that the
reference model fixes, the clocks and resets, the floorplan, and the derived
sizes and margins.

Release
-------

This specification describes release 1.0, the design of commit
``67b0e70``. Its figures come from run r37, one ``make signoff`` from a
clean checkout of that commit, in which every level ends in
``SIGNOFF PASS`` and every own check of the project passes, and each
level's release run (``signoff run --release``) passes on the same
databases (``runs/r37_clean_build.rst``). Later commits change documents
and records only.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Macros
   * - ``cda_top``
     - 1
     - sample skid buffer, merger, classifier, class counters, register port
       and its crossing, reset synchronizers, configuration fan-out, clock
       H-tree
     - none of its own
   * - ``cda_conditioner``
     - 1 (``u_conditioner``)
     - four slot pipelines, their contact tables and the table access
     - 4 x ``fakeram_256x64``
   * - ``cda_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - issue and hazard check, state banks, RLS update, write-back, result
       FIFO
     - 8 x ``fakeregfile_128x64``

SRAMs, clock gates and synchronizers sit behind the wrappers
``cda_table_ram``, ``cda_state_ram``, ``cda_clock_gate`` and ``cda_sync``.
The simulation models of both macros (``models/``) are the project's own,
written from their Liberty and LEF views, because the kit's model of the
register file has other ports and the kit's model of the table RAM ORs each
write into the word.

Contacts per lane
~~~~~~~~~~~~~~~~~

The parameter ``CONTACTS_PER_LANE`` sets the field size (four times the
parameter) and the number of macros. The RTL accepts 256 to 1,024.
``cda_top`` passes the value to the conditioner and to every lane, so each
partition is built at the top's value, and ``PARAMS`` reads it. A lane
holds ``CONTACTS_PER_LANE / 128`` banks, each a pair of
``fakeregfile_128x64`` for the low and high halves of the 128-bit state.
Each conditioner slot holds ``max(1, CONTACTS_PER_LANE / 512)`` tables of
256 words, two 32-bit entries to a word.

.. list-table::
   :header-rows: 1

   * - ``CONTACTS_PER_LANE``
     - Field
     - Macros
     - Floorplan
   * - 256
     - 1,024 contacts
     - 20
     - not drawn
   * - 512
     - 2,048 contacts
     - 36
     - drawn and built
   * - 1,024
     - 4,096 contacts
     - 72
     - not drawn (16 state macros do not fit one row of a lane)

The value is 512. The requirements fix the design at 36 macros and a
2,048-contact field, and the parameter moves the macro count far more than
the cell count, because the logic of a lane does not depend on it apart from
address widths. The cell counts of the first synthesis are given under
`Sizes`_.

Data flow
---------

1. The top registers each 192-bit beat in a two-entry skid buffer next to the
   south pins and passes it to the conditioner.
2. Each conditioner slot reads its contact's table entry, subtracts the dark
   baseline, takes ``log2`` of the signal and of the beam current by table
   interpolation and subtracts them, which normalizes the signal by the beam
   current. It computes the time since the contact's charging pulse and the
   window index, and the sample's variance in the log domain. A signal at or
   below the baseline is clamped and marked ``noweight``. The four slots run
   in lockstep under one valid and ready.
3. Each slot feeds its lane through a small FIFO, so a stall in one lane is
   absorbed before it holds the whole beat.
4. The lane checks the contact against every in-flight contact and stalls a
   repeat until the earlier write-back has completed. Otherwise it reads the
   128-bit state, runs the update and writes the state back. Index 15 on an
   open fit sends the record to the lane's result FIFO.
5. The top merges the four result streams round-robin, classifies each
   record against the programmed thresholds, counts each class, and drives
   the result port from an output register.

Results leave at most one a cycle, a quarter of the sample rate. With the
pulse frames interleaved over the contacts (pulse frame = contact mod 16 in
each lane), 128 fits end in each frame, each lane closes at most one fit in
16 cycles, and the input never waits for results. With every contact pulsed
in the same frame, all 2,048 fits end in one frame, and that frame takes
about 2,048 cycles instead of 512, so such a field takes about 9,728 cycles.
The throughput figure of the requirements (about 8,200 cycles for a
2,048-contact, 16-frame field) applies to the interleaved case. Both are
measured by the testbench.

Fits and fields
~~~~~~~~~~~~~~~

A fit covers one pulse period of its contact, window indices 0 to 15, and
the stream runs on across fields, because consecutive fields image the same
contacts. The window index comes from one 12-bit difference of
``{frame, raster}`` and ``{pulse_frame, pulse_time}``, so a sample taken in
the pulse frame but before the pulse closes the previous fit with index 15,
and time is never negative.

Closing every fit at the end of its own field would put all 2,048 closes in
the last frame of the field, as in the aligned case above. Holding the 1,536
records that the result port cannot take in that frame would need about 12
more 128x64 macros. The design therefore keeps fits on pulse periods, and
the first field after reset or after a fit clear gives records only for the
contacts with pulse frame 0. Whenever the imaged contacts change, software
stops the stream, waits until every accepted sample has been issued by its
lane (``STATUS``, ``COND_STATUS`` and ``LANE_STATUS``) and then clears the
fits (lane ``CONTROL``), so that no record mixes two contacts. The steps are
given in :doc:`interface`, section Fits.

.. include:: conditioner.rst

.. include:: lane.rst

.. include:: top.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (``func``)
     - Period (``shift``)
     - Reaches
   * - ``clk``
     - south pin, die centre line
     - 941 ps
     - 10 ns
     - every partition and the top's core logic
   * - ``reg_clk``
     - west pin
     - 10 ns
     - 10 ns
     - the register port's own domain at the top

The clocks are asynchronous to each other. The only signals that cross are
the request and acknowledge levels of the register port, each through a
two-flop ``cda_sync``, and the address, data and read data that the
handshake holds stable while they are sampled.

The uncertainty is 28 ps for setup and 8 ps for hold, and on-chip variation
is 5% early and late on cells and nets. The macros have only a typical
Liberty view, so they carry 10%. Timing figures that rest on these views are
estimates.

Modes
-----

``func`` is the functional mode. In ``shift``, ``scan_enable`` is 1 and both
clocks run at 10 ns. Every flop is swapped after synthesis for its scan twin
(``SDFHx*``, which has only QN, so chains invert) and chains are stitched by
location: two in each partition and one for each clock domain of the top,
twelve at the top's pins. No chain crosses a clock domain, and no chain ends
on a synchronizer's first stage. Every clock gate is an ``ICG`` cell whose
test enable is ``scan_enable``.

Resets
------

ASAP7 has no scan flop with an asynchronous reset, so every flop has a
synchronous reset or none. Each reset pin enters a two-flop ``cda_sync`` in
its own domain. The synchronized core reset is registered once at the top
and once more at each partition's ``rst_n`` input, so it reaches the
partitions' flops four cycles after the synchronizer first samples it low.

Core reset (``rst_n``)
  Clears every valid bit, FIFO pointer, state machine, counter and
  configuration register of the core, and the core side of a register
  transfer in progress. The contact tables are SRAM and keep their contents.
  When the reset ends, each lane runs its initialization sweep, writing every
  state entry empty, and holds ``slot_ready`` low until it has finished. The
  register port's own domain is not reset, so a request caught by the core
  reset is served after it.

Register-port reset (``reg_rst_n``)
  Clears the port's request and acknowledge. The core sees the request fall
  and raises no acknowledge for an access already started. The core also
  takes ``reg_rst_n`` through its own synchronizer and starts no access while
  it is low, so that a request flop that powers up set is never served.

Minimum lengths
  ``rst_n`` must stay low for 8 cycles of ``clk`` and ``reg_rst_n`` for 4
  cycles of ``reg_clk``. The top needs 3 of each, derived under the top's
  resets below: two clean samples through the synchronizer, and one more
  edge so that a partition, which enters reset one edge after the top, sends
  nothing that the top takes after its own reset. Every flop of a partition
  needs a single reset edge. The rest is margin for a first sample taken
  while the pin still settles.

Sizes
-----

The figures below come from the runs named in ``runs/``. Partition outlines
are derived from the placed cell area at 53% utilization.

.. include:: sizes.rst

Floorplan
---------

.. include:: floorplan.rst

Port budgets
------------

The top's port budgets are the specification's: 400 ps of input delay on
``sample_*`` and ``result_ready``, 470 ps of output delay on ``result_*``
and ``sample_ready``, 5 ns each way on ``reg_*``, half the period on the
scan ports, with ``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every
output.

The partitions' budgets are stated as the share of the period spent inside
each partition. On a path from a conditioner flop to a lane flop, each side
spends at most 25% (235 ps), so both ports carry an SDC delay of 75% (706
ps), and 470 ps remain for the top's channel, the skew between the two
partitions' trees, on-chip variation and uncertainty. On a path between a
partition and a top flop, the partition spends at most 35% (329 ps), so its
port carries an SDC delay of 65% (612 ps). Because every partition input
lands on a flop and every output leaves a flop, the inside share is one
clock-to-output or one setup plus the port's buffer and wire. Flat timing on
extracted parasitics of every level proves the budgets.

Verification
------------

The reference model (``model/``) was written from this specification
before the RTL. It fixes every format and rounding and generates the
testbench's vectors into ``tests/cases/``. The self-checking top-level
testbench is written from this specification and :doc:`interface`, and its
runs are listed in :doc:`testplan`.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit bd46abb, the RTL of review rows R3, S1 and D1
to D4. With the sixteen runs of the testbench the bench covers 97.9% of the
lines and 97.6% of the branches (``signoff run signoff/cda_top.toml --only
lock,design,bench,mutants,coverage``), and catches 30 of 30 mutants over
all modules and 17 of 20 in the control logic (:doc:`testplan`,
"Mutants"). Coverage runs in continuous integration from the freeze on. Any
later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test.

.. include:: checks.rst
