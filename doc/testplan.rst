Test plan
=========

The top-level testbench (``tb/cda_tb.sv``, module ``cda_tb``) drives one
``cda_top`` at its ports and checks it against :doc:`interface`. It sees
nothing inside the design. Each run loads its case from
``tests/cases/bench/RUN/``, which ``model/gen_cases.py`` writes from the
reference model: the table entries that the run loads through the register
port, the beats in order, the register accesses that run beside the stream,
and each lane's expected records in order. The merger interleaves the lanes
round-robin, so the bench checks each lane's records in order and never the
order across lanes. A record depends only on its lane's samples and the
tables, so the bench is free to vary the timing. The bench instantiates
``cda_top`` without overriding its parameters, so it runs at the
``CONTACTS_PER_LANE`` of 512 that is built. Its own parameter ``CONTACTS``
must equal the design's, and a run stops when its case was written for
another size.

Running the bench
-----------------

Rebuild the cases after any change to the model, and commit them with it::

    python3 model/gen_cases.py

The sign-off command builds the bench and runs every entry of the list
below::

    signoff run signoff/cda_top.toml --only lock,design,bench

It also supplies the simulation model of the clock-gate cell
(``ICGx2_ASAP7_75t_L``), which it builds from the kit's Liberty. To run the
bench in Verilator directly, for example to repeat one run, build it with the
behavioural model of that cell in ``models/`` (the enable latched while
``CLK`` is low, and ``GCLK`` the AND of ``CLK`` with the latch). Build once,
then run from the project's root with the clock period as a plusarg, as the
sign-off command gives it::

    verilator --binary --timing -Wno-fatal --top-module cda_tb -Mdir build/bench/obj \
        rtl/*.sv models/*.sv tb/cda_tb.sv
    build/bench/obj/Vcda_tb +test=workload +period_ns=0.941

A run ends with ``BENCH PASS`` when every check passed, and with
``BENCH FAIL`` otherwise. Every check prints what it checks as it runs, and a
failure prints the record or register value next to the expected one.

Verilator inlines a task at every call and builds each process as one C++
function. The bench therefore serves every register transfer from one
process, and each run has a process of its own. The build then takes about
a minute and a half, where one function that held every run took the C++
compiler half an hour.

The twelve runs must take less than 40 s together, because gate-level
simulation and mutation testing repeat them. Each edge of either clock costs
a full evaluation of the design, so register transfers, and table loads in
particular, take most of the simulated cycles. They took 13.7 s of CPU time
(``rtl_simulation_s``) in
``signoff run signoff/cda_top.toml -j 3 --only lock,design,bench,mutants,coverage``
on the RTL of commit bd46abb with the cases listed here, with the eleven
runs other than ``contact_change`` at 13.3 s. The time of each run in the
table under `Runs`_ is its CPU time in that command's bench logs.

Most of the simulator's time went into two combinational loops of the lane
that Verilator reports as ``UNOPTFLAT`` and evaluates as whole vectors until
they settle: the update's stage valid bits, which reach the issue logic
through the hazard check and come back as ``valid[0]``, and the reduction
rows of every ``cda_lane_multiplier``, which are one unpacked array. A
``split_var`` metacomment on each declaration lets Verilator schedule them
bit by bit. The change is a comment, and the synthesized netlists of
``cda_lane`` and ``cda_top`` were byte-identical with and without it. On the
design before commit bd46abb the metacomments cut ``rtl_simulation_s``
from 42.3 s to 5.9 s, in
``signoff run signoff/cda_top.toml --only lock,design,bench`` before the
change and ``signoff run signoff/cda_top.toml --only lock,design,bench,mutants``
after it and after fits 29 to 31 of ``clamp`` were added, both on the same
two cores.

The sign-off runs cover the built size alone. ``tests/top/sizes.sh``, which
CI runs with the unit benches, builds the bench and the design at 256 and at
1,024 contacts a lane and runs ``size_256`` and ``size_1024`` (see
`Other sizes`_). It gives the design its size through a copy of
``rtl/cda_top.sv`` with another default, because the bench overrides no
parameter of the design, and it takes about three minutes::

    bash tests/top/sizes.sh

The partitions' sign-off runs (``signoff/cda_lane.toml`` and
``signoff/cda_conditioner.toml``) run this bench around the partition under
test, whose netlist has no parameters. They therefore take the top from
``tb/cda_top_partition_bench.sv``, which
``scripts/partition_bench_top.py`` writes from ``rtl/cda_top.sv`` with the
partition instances at their default size of 512 instead of the top's. CI
fails when the copy differs from what the script gives.

Unit benches
------------

The lane and the conditioner have unit benches of their own
(``tests/lane/run.sh`` and ``tests/conditioner/run.sh``), which CI runs.
The top has none. A unit bench of the top ran it with behavioural models of
the partitions that were kept outside the repository, so it could not run
from a checkout and was removed. It is not needed, because this testbench
drives the top with the partitions' RTL in every run and covers what that
bench covered: the register map and configuration routing (``registers``),
the sample buffer at full rate and under back-pressure (``workload``,
``backpressure``), the merger's order and every record against the model
(every run), and each reset alone, together and at each offset of a
transfer (``reset_core``, ``reset_reg``, ``reset_both``). The two cases that
only that bench drove are listed under `What is not tested`_.

The lane's bench takes the vectors in ``tests/cases/lane``, which
``python3 model/lane.py --cases tests/cases/lane`` writes from the model.
Case ``clamped_first`` sends fits whose first samples are clamped, at index 0
alone or at every index up to 14, followed by up to three weighted samples at
the same time or one or two steps apart and then one a frame, beside fits
that start weighted. Case ``repeated_first`` sends the first weighted time of
a fit 2 to 31 times, and case ``out_of_order`` sends the weighted samples of
a fit out of time order, both after clamped and after weighted index-0
samples. Case ``close_first`` places the first two weighted samples of a fit
1 to 16 raster steps apart, after a clamped index 0 or as a weighted index 0
late in frame 0 and index 1 early in frame 1 (:doc:`lane`,
"Verification"). From the second pulse period of ``clamped_first`` the lane's bench holds
``fit_ready`` low until ``slot_ready`` has been low for 40 cycles, and
``LANE_STATUS`` must then read 0, because samples wait for a result credit.
At a fit clear of any case the bench drains the input, writes ``CONTROL``
and must read ``LANE_STATUS`` as 3. After that sweep it writes ``CONTROL``
again while it sends samples of a contact that the case never uses, so that
the last of them arrive after ``slot_ready`` falls. ``LANE_STATUS`` must then
read 1 (sweep running, samples waiting), and 2 once they have issued. These
samples are dropped whatever their order against the clear, and ``DROPPED``
must count them. ``LANE_STATUS`` reads 2 at the end of every case.

``python3 model/lane_error.py`` holds the model to the lane's error bound in
three tables, the third of them with the first two weighted samples 1 to 16
raster steps apart (:doc:`lane`, "Error bound").

The conditioner's bench reads ``COND_STATUS`` as 3 once a case has drained.
Halfway through ``stream``, ``contacts_256`` and ``contacts_1024`` it stops
the stream, reads 3, and sends four beats with every lane stalled.
``COND_STATUS`` must then read 1, because each beat has passed the table read
and waits for its lane, and 3 again once the lanes have taken them.

Every simulation that needs the clock-gate cell, apart from the sign-off
command's own, takes the one model in ``models/ICGx2_ASAP7_75t_L.sv``.

Checks in every run
-------------------

Every record is checked twice as it is taken. The model gives the whole
record bit for bit. The fit rules of :doc:`interface` are kept by the bench
itself from the beats and the table entries that it wrote: the window index
from the 12-bit difference of ``{frame, raster}`` and
``{pulse_frame, pulse_time}``, a record only for a fit that saw index 0 and
then index 15, the lane's records in the order of their index-15 samples,
``count`` equal to the number of samples above the baseline up to its limit
of 30, the prior for a fit with every sample clamped, and ``class`` from the
thresholds in force. The same rules give the expected ``DROPPED`` and
``FITS``, which must agree with the model's and with the registers. At the
end of a phase each lane's counters are read and then cleared by a write in
turn, so that every lane but lane 0 is read after another lane's clear.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``result_valid`` stays high and ``result_data`` stays unchanged until
       the record is taken
     - Result port
   * - ``sample_ready`` and ``result_valid`` are low from the sixth ``clk``
       edge of a core reset until it ends
     - Clocks and resets (entry within 4 cycles)
   * - No record leaves after a core reset before a sample is accepted
     - Clocks and resets, finding R1
   * - ``sample_ready`` rises within 140 cycles of ``rst_n`` rising
     - Clocks and resets
   * - ``reg_ack`` is low from the third ``reg_clk`` edge of a
       register-port reset until it ends
     - Clocks and resets
   * - ``reg_ack`` rises only with ``reg_req`` high, falls only after
       ``reg_req`` falls, and ``reg_rdata`` holds while ``reg_ack`` is high.
       The bench keeps ``reg_req`` high for up to two cycles after
       ``reg_ack`` rises, so that the last two are exercised, and for up to
       four in the register-map part of ``registers``, which outlasts the
       acknowledge's return through the port's synchronizer.
     - Register port
   * - ``reg_rdata`` reads 0 after a write
     - Register port
   * - No control output is unknown after reset
     - Clocks and resets (only meaningful in a four-state simulator)
   * - Watchdog: a run fails after 60,000 cycles without a beat, a record or
       a register transfer, or at 4,000,000 cycles
     -

Runs
----

The sign-off runs are the plusargs list in ``design.json``::

    +test=workload
    +test=hazard
    +test=backpressure
    +test=registers
    +test=clamp
    +test=phase
    +test=first_field
    +test=reset_idle
    +test=reset_core +seed=1
    +test=reset_reg +seed=2
    +test=reset_both +seed=3
    +test=contact_change

``+seed`` moves the bench's own timing: gaps in ``sample_valid``, the
pattern of ``result_ready``, the phase of ``reg_clk`` against ``clk`` and the
beat at which a reset is asserted. ``reg_clk`` runs at 10 ns. It runs at
2 ns while a table loads with the stream stopped, while a fit clear is
checked and while the contacts change, which the specification allows
because ``reg_clk`` is asynchronous.
During a load ``reg_req`` also falls as soon as ``reg_ack`` rises. A table
write then takes about a third of the simulation time, and the streams keep
the cheaper 10 ns clock. ``+reg_period_ns`` overrides the 10 ns period,
``+load_period_ns`` the period of the loads, and ``+error_limit`` sets how
many failures are printed (40). The fit-clear check and the change of
contacts keep 2 ns whatever the load period (see `Fit clears`_ and
`Change of contacts`_). The power workload of the sign-off
configuration adds ``+load_period_ns=10``, so that the tables load at the
period that the function mode signs off.

.. list-table::
   :header-rows: 1
   :widths: 14 56 22 8

   * - Run
     - What it drives and checks
     - Covers
     - Time (s)
   * - ``workload``
     - 2,048 contacts (512 a lane) with interleaved pulse frames (pulse
       frame = contact mod 16), frames 0 to 31 at full rate with
       ``result_ready`` high. Table and ``ID`` reads run beside the stream
       in frames 0 to 13 and stop before the measured field, because each
       table read holds a beat for one cycle. ``FIGURE field_cycles``
       counts the cycles from the first accepted sample of frame 16 to the
       last of frame 31 and is checked against 8,200. The fits are then
       cleared (see `Fit clears`_) and an aligned field is sent for
       ``FIGURE aligned_field_cycles``: each contact's frame number is
       offset by its pulse frame, so that every contact has
       the same window index in each beat and all 2,048 fits close in the
       last frame, as they do when every contact is pulsed in one frame.
       This keeps the tables of the first field and saves 2,048 register
       writes. Eight beats of samples with no open fit follow the aligned
       field, so that every lane's ``DROPPED`` reads 8 and its bit 3 is
       seen. Every record is checked, and the counters after each field.
       This run gives the activity for power, between
       ``FIGURE field_start_ns`` and ``FIGURE field_end_ns``.
     - Throughput target, finding R10, every record, "Table access while
       samples stream"
     - 4.4
   * - ``hazard``
     - Lane 0 sends one contact in 48 consecutive beats: a fit of 32
       samples, which repeats indices 1 to 14 so that ``count`` saturates at
       30, and a fit of 16 back to back. It then sends three contacts in
       turn. Lanes 1 to 3 send 4, 11 and 23 contacts in turn, so that every
       lane repeats a contact inside the lane's in-flight window. Gaps in
       ``sample_valid`` and ``result_ready``. Records bit for bit.
     - "A repeat of an in-flight contact", ``count`` limit
     - 0.4
   * - ``backpressure``
     - Two aligned fields of 64 contacts a lane. In the first,
       ``result_ready`` is low for 150 to 600 cycles at a time. In the
       second it is held low until the stream stops for 1,000 cycles and then
       for 2,000 more. In a third phase ``result_ready`` is held low while
       lane 0 closes 11 fits 48 beats apart and then 400 beats close none.
       Eleven records are what the top holds for one lane (eight in the
       lane's result buffer, one in its merger FIFO, the output and spare
       registers), so the stream must run to its end. Every record arrives
       exactly once and in order.
     - Finding R5, result port
     - 1.0
   * - ``registers``
     - ``ID``, ``PARAMS``, ``STATUS`` (1), ``COND_STATUS`` (3) and every
       ``LANE_STATUS`` (2) after reset, reset values of the thresholds and
       counters, unmapped and read-only addresses (``ID``, ``PARAMS``,
       ``STATUS`` and ``COND_STATUS`` written, then read back), thresholds
       written with bits set outside their field and read back as the field
       alone, and a table entry written and read through an address with
       contact bit 9 set. Then 32 even contacts stream while the
       odd entry of the same table words is written and both entries are
       read back, and the even entries are rewritten in their unused bits.
       The odd contacts then stream with their new entries under other
       thresholds. Last, an aligned field of 64 contacts runs with
       ``result_ready`` held low until the stream stops: ``STATUS`` or
       ``COND_STATUS`` must show a beat waiting ahead of the table read, the
       entry of the last accepted beat's lane-0 contact is rewritten with
       baseline 0xFFFF, and that beat must see it (its sample is clamped).
       After the stream drains, ``STATUS`` bit 0 and ``COND_STATUS`` bit 0
       must read 1. ``DROPPED``,
       ``FITS`` and ``CLASS_COUNT`` are read, cleared by a write and read as
       0 after each phase.
     - Findings R4 and S4, "Table access while samples stream", "Both
       entries of one word", register map and the bits outside a field,
       table address alias
     - 1.5
   * - ``clamp``
     - Signals at and below the baseline: at index 0 only, at index 15 only,
       at every index (intensity below, equal to the baseline, baseline
       0xFFFF, intensity 0 on baseline 0), at every other index, and fits
       with exactly 8 and 7 samples above the baseline against ``MIN_COUNT``.
       Also the signal extremes: one count above the baseline at current
       1023, full scale at current 1 and 0, and a rising signal. Sixteen
       short fits (positions 20 to 35), with raster time, current and
       intensity set at each index, take the record to its limits. In the
       model's records two of them saturate the slope at 32767 and two the
       intercept at 32767, and the other twelve, of two to six weighted
       samples, stay inside the range. Fits 32 to 35 were chosen with the
       reference model as answers to mutants of the lane (see `Mutants`_).
       In fits 32 and 33 the sum ``S + r tau^2`` rounds up to the next power
       of two, and in fits 34 and 35 the bits of the product ``h / S`` below
       its mantissa lie within 32 of a carry into it. The fit at position
       ``p`` of lane ``l`` takes contact
       ``16 (p mod 32) + 4 floor(p / 32) + l``, which keeps every contact
       below 512. A second phase sends nine fits side by side, each sample
       at current 1 on baseline 0: index 0 clamped (intensity 0),
       frame 2 twice at 8192 and frames 3 to 15 at ``2^(15 - frame)``, the
       same with a weighted index 0, index 0 clamped and frame 8 twice at
       1000 and frame 15 at 1000, the same with the second frame-8 sample at
       raster 1, indices 0 to 8 clamped and three samples at frame 9, two
       samples one raster step apart across a frame boundary, clamped
       samples between weighted ones, a single weighted sample at
       index 15, and after a clamped index 0 a sample of 65535 at frame 3,
       raster 128, one count at rasters 127 and 129, 1000 at raster 128
       again and a clamped index 15. The last of these answers a mutant:
       its fourth weighted sample lies at exactly ``t0``, so that its
       product with ``tau`` is zero.
       The generator checks that the model gives intercept 15360
       and slope -2048 (within 2 LSB) for the first two and 10205 and 0 for
       the third. A third phase sends eleven fits of contact 0 one at a
       time, each sample at current 1 on baseline 0 and followed by 25
       dropped beats of other contacts at frame 3: after a clamped index 0,
       frame 1 six times, frame 4 three and two times at raster 50 (frame 1
       clamped too), frame 8 first, frames 1 to 14 in the order 9, 3, 12, 5,
       1, 14, 7, 2, 11, 4, 13, 6, 10, 8, frame 5 at raster 128 before raster
       0, frame 2 twice with a steep decay, and time order; and three of
       these orders after a weighted index 0. The generator checks every
       record against a double-precision weighted fit of its samples and
       against the figures of review cases D1 to D3 (13611 and -474, 13305
       and -413, 13730 and -502, 13655 and -488, 15360 and -2048), within
       2 LSB of intercept and 1.5 LSB of slope, and its count. A fourth
       phase sends six fits on the same terms whose first two weighted
       samples lie a few raster steps apart: after a clamped index 0, frame
       2 at raster 0 (8192) and raster 1 (4096) and frames 3 to 15 at
       ``2^(15 - frame)``, the same with the second frame-2 sample at raster
       4 and at raster 12, and with raster 1 sent before raster 0; a
       weighted index 0 at raster 255 (32768), frame 1 at raster 0 (8192) and
       frames 2 to 15 at ``2^(15 - frame)``; and after a clamped index 0,
       frame 1 at rasters 0 and 3 (8192 and 4096) and frames 2 to 15 at
       ``2^(13 - frame/4)``, with ``frame/4`` rounded down. The generator
       holds each record to the double-precision fit of its samples and to
       the figures of review case D4 (14895.9 and -1862.2, 14903.7 and
       -1866.2, 14924.1 and -1876.6, 14895.9 and -1862.2, 16080.3 and
       -2409.7, 13534.1 and -456.1) on the same terms.
     - Finding R12, review cases S3 and D1 to D4, finding R8 (model's
       extremes), "Fits"
     - 1.5
   * - ``phase``
     - Pulse times later and earlier than the raster time, equal, one apart,
       and across the frame wrap (raster 255 against pulse time 0 and the
       reverse), with pulse frames 0, 1, 3, 5, 8, 12 and 15 and others.
     - Review case S2, "Fits"
     - 0.3
   * - ``first_field``
     - From reset with spread pulse frames: no record before a fit has seen
       index 0, ``DROPPED`` against the model. The stream stops inside a
       field, the same contact numbers get new entries, every lane's fits are
       cleared through ``CONTROL`` (see `Fit clears`_), and the new contacts
       stream from frame 6. No record mixes old and new contacts.
     - Finding R2, review case S1, "Lane initialization sweep"
     - 0.6
   * - ``reset_idle``
     - A field under non-default thresholds, with counters left set. With
       the stream stopped and every record taken, ``rst_n`` is asserted alone
       for 8 cycles. No record leaves in the next 500 cycles, every class and
       lane counter reads 0 and the thresholds read their reset values. One
       index-15 sample of every contact, highest contact first, must then be
       dropped, and the first records after reset must match the model.
     - Finding R1
     - 0.7
   * - ``reset_core``
     - ``rst_n`` alone for 8 cycles in mid-traffic, with register reads
       running through it: records before it are checked as a prefix of the
       model's, and the next phase's first beat waits at the port from the
       first cycle after it. A request raised inside a 40-cycle core reset is
       acknowledged only after the reset. A read is raised in the first
       ``reg_clk`` cycle after a reset ends. The core reset is then swept
       over every ``clk`` cycle of a register transfer: a table write at
       every cycle, and a threshold write, a threshold read and an ``ID``
       read in turn (see `Requests caught by a reset`_). A clean stream ends
       the run.
     - "A register request caught by the core reset", reset lengths
     - 1.6
   * - ``reset_reg``
     - ``reg_rst_n`` alone for 4 cycles in mid-traffic. A write of
       ``SLOPE_SLOW`` is raised a quarter cycle after ``reg_rst_n`` falls,
       before the port's own synchronizer has acted, and held past the third
       edge. The port may take it, but the core starts no access while
       ``reg_rst_n`` is low (specification, "Resets"), so ``SLOPE_SLOW``
       must keep its value. A read is raised in the first ``reg_clk`` cycle
       after the reset. Every record of the stream must arrive. The
       register-port reset is then swept over every ``reg_clk`` cycle of a
       transfer while samples stream.
     - "A register request caught by the register-port reset"
     - 0.7
   * - ``reset_both``
     - Both resets together at their minimum lengths in mid-traffic: the
       tables keep their entries, the thresholds return to their reset
       values, a sample and a read wait from the first cycle after each reset
       ends. Both resets are then swept over every ``reg_clk`` cycle of a
       transfer.
     - Both resets together
     - 0.5
   * - ``contact_change``
     - Two changes of the imaged contacts by the steps of :doc:`interface`,
       "Fits" (see `Change of contacts`_). In the first, lane 0 still works
       through a backlog of one contact's samples, each waiting for the
       write-back of the one before, that ends in the index-0 sample of an
       old contact 7. In the second, ``result_ready`` is held low while
       every lane closes more fits than the top holds and then takes the
       index-0 sample of contact 7. A new contact 7, pulsed in frame 8,
       then sends frames 1 to 7 in every slot. No record of contact 7 may
       leave, and ``DROPPED`` must count its seven samples in every lane.
     - Review case S1, "Fits", ``COND_STATUS`` and ``LANE_STATUS`` bit 1
     - 0.4
   * - All twelve
     -
     -
     - 13.7

Fit clears
~~~~~~~~~~

A fit clear first writes every lane's ``CONTROL`` with bit 0 clear
(``0xFFFFFFFE``) and reads that lane's ``LANE_STATUS`` right after, which
must read 2, because such a write starts no sweep and the stream has
drained. It then writes
``CONTROL`` of lane 3 alone and reads lane 3's
``LANE_STATUS``, ``STATUS`` and lane 3's ``LANE_STATUS`` again, with
``reg_clk`` at 2 ns so that the three reads fit inside one sweep of 128
cycles of ``clk``. At 10 ns a transfer takes about 70 cycles of ``clk``, so
the two ``LANE_STATUS`` reads would lie about 140 cycles apart. Both
``LANE_STATUS`` reads must show the sweep running, or the check fails as not
run, and ``STATUS`` bit 1 must then be set. The other lanes are cleared
next, lane 2's ``DROPPED`` is read during its sweep, and ``STATUS`` is
polled until bit 1 clears. Every lane's ``LANE_STATUS`` must then read 2
and its ``CONTROL`` 0.

Change of contacts
~~~~~~~~~~~~~~~~~~

``contact_change`` takes the steps of :doc:`interface`, "Fits", with the
stream stopped and each read started after the one before it has returned.
It reads ``STATUS`` until bit 0 is 1, ``COND_STATUS`` until bit 1 is 1 and
each lane's ``LANE_STATUS`` until bit 1 is 1, each for at most 200 reads. It
then writes 1 to ``CONTROL`` of every lane and reads ``STATUS`` until bit 1
clears, and only then writes the new contact's entries and restarts the
stream. ``reg_clk`` runs at 2 ns through the steps, so that ``CONTROL``
follows the last read within a few tens of cycles of ``clk``. A status bit
that read 1 too early would then leave a sample of the old contact behind
the clear.

In the first change, lane 0 still holds samples of contact 9 when the
stream stops, and some read must find a level still holding samples, or the
check fails as not run. In the second, with ``result_ready`` held low and
the stream stopped, every lane's ``LANE_STATUS`` must read bit 1 clear.
``result_ready`` is released after three reads of the steps have found a
level still holding samples, and the steps must not end before that.

Other sizes
~~~~~~~~~~~

``size_256`` and ``size_1024`` run on a bench built at their size by
``tests/top/sizes.sh``. Each reads ``PARAMS`` and then runs four phases.

* Two entries of slot 1 whose contacts differ only in the lane's top
  contact bit (406 and 918 at 1,024, 22 and 150 at 256) are written and read
  back, and so are the last two entries of slot 3. At 256, entry 92 is also
  written through an address with contact bit 8 set (``0x155C``) and read
  without it, and entry 93 the other way round.
* 16 beats carry one contact with the top bit set in every slot (802 at
  1,024, and 155 sent with bit 8 set as 411 at 256), frame ``i`` at
  intensity ``2^(14 - i/2)``. Each lane must give one record of that
  contact, with the bits above the lane's range at 0.
* 32 beats carry, in each frame, a contact without the top bit (290 at
  1,024, 27 at 256) at ``2^(15 - frame)`` and then the contact above at 64.
  At 256 the first contact is sent with bit 8 set in every odd frame, its
  closing sample included. Each lane must give a record of count 16 for
  each contact. The generator checks that the model gives intercept 15360
  and slope -2048 for the first and 6144 and 0 for the second.
* A field of 48 contacts a lane spread over the range, with 0, the last
  contact and both neighbours of the top bit's boundary among them, and the
  bits above the range set at random.

Every record is checked bit for bit against the model at that size and by
the fit rules, and the counters after each phase.

Requests caught by a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome of a transfer caught by a reset depends on how far the access
had gone, which the ports do not show. The bench accepts these outcomes.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Core reset alone
     - Register-port reset, alone or with the core reset
   * - Table write
     - The new entry
     - The old or the new entry
   * - Threshold write
     - The new value when ``reg_ack`` rose more than 4 ``reg_clk`` cycles
       after ``rst_n`` fell, the reset value when the transfer ended before
       the reset, else either
     - Old or new (alone), reset value or new (together)
   * - Threshold read
     - The reset value when ``reg_ack`` rose more than 4 ``reg_clk`` cycles
       after ``rst_n`` fell, else the old or the reset value
     -
   * - ``ID`` read
     - ``ID``
     - Forgotten, then the next read returns ``ID``

In every case the other entry of the table word must be unchanged, the
transfer must end, and the next transfer must be served.

Assumptions
-----------

The specification leaves this number open, and the bench uses the value
below.

* An acknowledge that rises more than 4 ``reg_clk`` cycles after ``rst_n``
  falls belongs to a request that the core had not finished when the reset
  reached the top, because a finished access is acknowledged through a
  two-flop synchronizer and an output flop.

What is not tested
------------------

* Scan shift and the ``shift`` mode, which a separate scan simulation covers.
* Unknown values: Verilator has two states, so the checks for unknown
  outputs only act in a four-state simulator.
* ``CONTACTS_PER_LANE`` of 256 and 1,024 beyond the size runs: the other
  runs' cases are written for the 512 that is built.
* Saturation of ``DROPPED`` and wrapping of ``FITS`` and the class counters,
  which need 2^32 events.
* A counter cleared in the same cycle as an event that it counts.
* A register-port request flop that powers up set, which the specification
  covers under "Resets".
* A ``CONTROL`` write while samples stream: the bench clears fits only with
  the stream stopped, because which samples had issued when the sweep starts
  depends on timing.
* A ``CONTROL`` write during a sweep, which starts the sweep again.
* A threshold write while records wait at the output.

Checking the checks
-------------------

Each check of the bench was seen to fail once on a bad input. The port and
reset checks failed against a top that breaks one rule at a time, and the
record, counter and register-read checks failed on case files with one
value changed. The checks listed under `Mutants`_ failed on the mutants
that they answer, simulated from the sign-off command's mutated netlist, and
the ``STATUS`` check of a fit clear failed on a mutant that ends the poll
after lane 0.

The checks of the status bits, the bits outside a field and the bound on
``sample_ready`` failed on copies of the RTL with one change each.

* With ``COND_STATUS`` bit 1 equal to bit 0 and ``LANE_STATUS`` bit 1 always
  set, ``contact_change`` failed in both changes. After the first, lane 0
  gave a record of contact 7 with count 8, intercept 14330 and slope -1327,
  and its ``DROPPED`` read 13 and then 0 instead of 0 and 7. In the second,
  every ``LANE_STATUS`` read bit 1 set with ``result_ready`` held low, and
  the steps ended while it was held.
* With ``SLOPE_FAST`` storing bits 31:16 as well, ``registers`` read
  ``0xFFFF8001`` after a write of that value.
* With a lane's ``slot_ready`` rising 8 cycles after its sweep ends,
  ``sample_ready`` rose 143 cycles after ``rst_n``.
* With ``LANE_STATUS`` bit 1 always set, the lane's bench read 2 with samples
  waiting for a result credit and 3 with samples behind a sweep. With
  ``COND_STATUS`` bit 1 equal to bit 0, the conditioner's bench read 3 with
  four beats waiting for the lanes.

Each test below fails on the design of commit 938d465, built from that
commit's RTL with this testbench and these cases.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - Failure on 938d465
   * - ``contact_change``
     - ``COND_STATUS`` bit 1 and every ``LANE_STATUS`` bit 1 still read 0
       after 200 reads, in both changes.
   * - ``clamp``, second phase
     - 28 of its 32 records differ from the model's. Contact 4 gives
       intercept 1244 and slope 3611 (class 2) instead of 15359 and -2047
       (class 1), contact 6 gives -86 and 1372 instead of 10204 and 0, and
       contact 8 saturates at -32768 and 32767.
   * - ``registers``
     - ``COND_STATUS`` reads 1 and each ``LANE_STATUS`` 0 after reset.
   * - ``size_1024``
     - ``TABLE`` ``0x1596`` reads ``0x995C190B``, the value written through
       ``0x1796``. The records of contact 802 carry contact 290, the
       two-contact phase gives four records of contact 290 with count 30,
       intercept 15135 and slope -1887 instead of eight records, and the run
       ends at the watchdog.
   * - ``size_256``
     - Entry 92 written through ``0x155C`` reads 0 through ``0x145C``, and
       entry 93 written through ``0x145D`` reads 0 through ``0x155D``. The
       records of contact 155 sent as 411 carry 411, contact 27 sent with
       bit 8 set in odd frames gives no record, and the run ends at the
       watchdog.
   * - Lane case ``clamped_first``
     - 117 of its 160 records differ from the model's, and ``LANE_STATUS``
       reads 1 instead of 3 in the sweep of its fit clear.
   * - Conditioner cases ``stream``, ``contacts_256`` and ``contacts_1024``
     - ``COND_STATUS`` reads 1 with the stream drained, where 3 is expected.

Each test below fails on the design of commit ed68046, which referred a fit
to its first weighted sample but took elapsed time modulo 4096 and kept
``P22`` growing under repeats of that sample (review cases D2 and D3).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - Failure on ed68046
   * - ``clamp``, third phase
     - 12 of its 44 records equal the model's. Lane 0 gives intercept 13726
       and slope -501 for frame 1 sent six times (model 13610 and -474),
       13418 and -434 for frame 4 sent three times (13305 and -412), 10265
       and 250 and 10742 and 189 for the two shuffled orders (13730 and
       -502), and 11983 and -54 for frame 5 at raster 128 first (13655 and
       -488).
   * - Lane case ``repeated_first``
     - 91 errors at each stall rate; 67 records are off by more than 1 LSB,
       by up to 1470 LSB of intercept and 213 of slope.
   * - Lane case ``out_of_order``
     - 86 errors; 76 records are off by more than 1 LSB, by up to 16006 LSB
       of intercept and 2508 of slope.
   * - Lane case ``clamped_first``
     - 66 errors, from its repeated first weighted samples.
   * - ``model/lane_error.py`` with that commit's model
     - ``FAIL`` in the second table, with errors up to 25708 LSB of
       intercept, 4738 LSB of slope and 1.68 of quality.

Each test below fails on the design of commit d16855e, which kept a
recursive least-squares state with a shared-exponent covariance (review case
D4). The bench and the lane's bench were built from that commit's RTL and
run on these cases, and ``model/lane_error.py`` ran on that commit's model.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - Failure on d16855e
   * - ``clamp``, fourth phase
     - None of its 24 records equals the model's. The intercepts are off by
       up to 469 LSB and the slopes by up to 235 LSB.
   * - Lane case ``close_first``
     - 72 errors at each stall rate. That commit's model gives the same
       records, and 41 of them are off by more than 1 LSB, by up to 2917 LSB
       of intercept and 824 of slope.
   * - ``model/lane_error.py`` with that commit's model
     - ``FAIL`` in the third table, with errors up to 24673.423 LSB of
       intercept and 31964.710 LSB of slope.

Mutants
-------

``signoff run signoff/cda_top.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic, and the bench must catch 85% and 70% of
them. The partitions' own draws (``signoff/cda_lane.toml`` and
``signoff/cda_conditioner.toml``) simulate the whole top with the mutant in
every instance of the partition, and their design files list the twelve
runs. On the RTL of commit bd46abb with the cases listed here, the three
draws gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 26

   * - Command
     - All modules
     - Control logic
     - Survivors
   * - ``signoff run signoff/cda_top.toml -j 3 --only lock,design,bench,mutants,coverage``
     - 30 of 30 (100%)
     - 17 of 20 (85%)
     - ``read_hit`` of bank 0 in lane 2, ``poll_lane`` bit 0 and bit 1
       (control)
   * - ``signoff run signoff/cda_lane.toml -j 4 --only mutants``
     - 28 of 30 (93.3%), and 3 more that the command proved equivalent
     - 19 of 20 (95%)
     - The ``t0`` lower limit and the zero flag of ``h``, the input
       buffer's entry 4 (control)
   * - ``signoff run signoff/cda_conditioner.toml -j 3 --only lock,design,bench,mutants``
     - 29 of 30 (96.7%), after 2 that the command set aside by its rule
       were drawn again
     - 20 of 20 (100%)
     - ``contact_6[9]`` in slot 2

Every survivor but one changes no port and is listed in the table at the
end of this section. This one is not shown to be equivalent, and no test
catches it:

* ``u_round_h.value[5]`` stuck at 1 in the zero flag of the rounder
  (``cda_lane_round``, lane draw). It changes the stored ``h`` only when the
  sum for ``h`` is exactly 0. ``h`` is then kept as mantissa 0 with an
  exponent about 30 below the sum's, where the design stores 0. This
  reaches a port only if the record reads that ``h`` while its exponent can
  still saturate ``c``, or if a later ``r tau (y - a)`` lies more than 30
  binades below the sum and is added at that exponent. No stimulus is known
  that does either.

These checks were written for one mutant each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Check
   * - ``request_q`` inverted in a lane's ``DROPPED`` clear
       (``cda_lane_cfg``)
     - Counters read and cleared lane by lane (``first_field``)
   * - Bit 3 of the slope's saturation value inverted (``cda_lane_record``)
     - The saturated slope fit of ``clamp``, against the model
   * - ``reg_rst_n`` synchronizer in the core stuck at 1
       (``cda_top_registers``)
     - The write raised a quarter cycle into the register-port reset
       (``reset_reg``)
   * - ``!reg_ack`` stuck at 1 in the port's start (``cda_top_register_port``)
     - ``reg_ack`` rises only with ``reg_req``, with holds of up to four
       cycles (``registers``)
   * - ``!cfg_write`` stuck at 1 in the ``STATUS`` decode
       (``cda_top_registers``)
     - ``reg_rdata`` reads 0 after a write of ``STATUS`` (``registers``)
   * - Bit 3 of a lane's read data stuck at 0 (``cda_lane_cfg``)
     - ``DROPPED`` reads 8 after the aligned field (``workload``)
   * - ``data_q`` stuck at 1 in the ``CONTROL`` decode (``cda_lane_cfg``)
     - ``LANE_STATUS`` reads 0 after ``CONTROL`` is written with bit 0 clear
       (every fit clear)
   * - ``!port_busy`` stuck at 1 in the table access
       (``cda_conditioner_table_access``)
     - Table reads beside the stream in frames 0 to 13 (``workload``)
   * - ``!request_write`` stuck at 0 in the read tracking
       (``cda_conditioner_table_access``)
     - Table reads beside the stream in frames 0 to 13 (``workload``)
   * - ``rounded[16]`` stuck at 0 in the exponent increment of ``S``
       (``cda_lane_round_sum`` in ``u_round_s``)
     - Scripted fits 32 and 33 of ``clamp``, against the model
   * - A carry bit of the ``h / S`` product's reduction
       (``cda_lane_multiplier`` in ``u_c``)
     - Scripted fits 34 and 35 of ``clamp``, against the model
   * - ``tau_ya_zero_11`` stuck at 0 (``cda_lane_update``)
     - Fit 14 of the second phase of ``clamp``, against the model

``needs_credit`` stuck at 1 in the issue (control) stalls samples other
than index 15 while no result credit is free. The third phase of
``backpressure`` answers it. That phase closes exactly the 11 fits that the
top holds for lane 0 under held ``result_ready``, 48 beats apart so that
each record settles before the next, and then sends 400 beats that close
none. The design takes all 1,027 beats of the phase, and the mutant stalls
lane 0 at the first beat after its last credit.

A survivor that changes no port is argued in ``tb/pending``, one row each,
and no test can catch it. These are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no port changes
   * - Bit 0 of the constant in ``t0_sum_17 < 33'sd0`` inverted
       (``cda_lane_update``)
     - The test then reads ``t0_sum_17 < 1``. The two differ only at
       ``t0_sum_17 = 0``, where the limit gives ``t0_next`` of 0 and so does
       the unlimited path.
   * - ``refined_4[31]`` stuck at 0 in either reciprocal
       (``cda_lane_reciprocal``)
     - The refined reciprocal never reaches 2^31 for a denominator with
       bit 15 set, and both denominators (``v + d1`` and ``S``) are rounded
       to such mantissas.
   * - Bit 5 of partial product 13 inverted in ``u_refine`` of either
       reciprocal (``cda_lane_multiplier``)
     - It adds 32 to the refined reciprocal, whose low 15 bits never
       exceed 0x7FD2 for a denominator with bit 15 set, so the gain is
       unchanged.
   * - ``write_position == 4`` stuck at 1 (``cda_lane_input``)
     - Entry 4 then takes every arriving sample, but it holds a queued
       sample only after a write at position 4, which both designs make.
   * - ``contact_6[9]`` inverted in slot 2 (``cda_conditioner_slot``)
     - The bit only reaches the lane's ``slot_contact[9]``, which a lane
       of 512 contacts does not read.
   * - ``read_hit`` of bank 0 stuck at 1 (``cda_state_ram``)
     - The extra reads of bank 0 fall in cycles in which the lane does not
       take the read data.
   * - ``poll_lane`` bit 0 or bit 1 inverted (``cda_top_registers``)
     - Three hold cycles pass between two polls, so the mutated ``STATUS``
       poll still visits every lane once.

Coverage
--------

``signoff run signoff/cda_top.toml --only coverage`` runs the sign-off runs
with line and branch coverage and needs 90% of each. In
``signoff run signoff/cda_top.toml -j 3 --only lock,design,bench,mutants,coverage``
on the RTL of commit bd46abb, the twelve runs reach 854 of 872 lines (97.9%)
and 447 of 458 branches (97.6%). The true arm of ``if (refined_4[31])`` in
``cda_lane_reciprocal`` is excluded in ``signoff/cda_top.toml``, for the
reason given under `Mutants`_.

The branches that no run takes are limits of the lane's number formats, and
the lines left lie inside them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Branch
   * - ``cda_lane_round``
     - The carry out of rounding (``rounded[16]``), which gives mantissa
       0x8000
   * - ``cda_lane_update``
     - ``S`` above and below its stored exponent range (``s_stored > 127``
       and ``s_stored < 1``), ``h`` above it (``h_stored > 127``) and
       ``d1`` above it (``d1_next_stored > 127``)
   * - ``cda_lane_update``
     - ``t0`` below 0 and above its 30 bits (``t0_sum_17``), and ``a``
       beyond its 19 bits at either end (``a_sum_17``)
   * - ``cda_lane_update``
     - The quality exponent above 31, and the record's ``t0`` rounding up
       to 2^16 (``t0_rounded[16]``), where it is held at 0xFFFF

None of them is excluded, because none has been shown to be unreachable.

Misses
------

Runs that fail on the design as it stands are listed here with the failing
check, and stay in the list until the design passes them. No run fails on
the RTL as it stands.
