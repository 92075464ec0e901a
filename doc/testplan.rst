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
tables, so the bench is free to vary the timing.

Running the bench
-----------------

Rebuild the cases after any change to the model, and commit them with it::

    python3 model/gen_cases.py

The sign-off command builds the bench and runs every entry of the list
below::

    signoff run signoff/cda_top.toml --only lock,design,bench

It also supplies the simulation model of the clock-gate cell
(``ICGx2_ASAP7_75t_L``), which it builds from the kit's Liberty. To run the
bench in Verilator directly, for example to repeat one run, you must add a
behavioural model of that cell (the enable latched while ``CLK`` is low, and
``GCLK`` the AND of ``CLK`` with the latch). Build once, then run from the
project's root with the clock period as a plusarg, as the sign-off command
gives it::

    verilator --binary --timing -Wno-fatal --top-module cda_tb -Mdir build/bench/obj \
        rtl/*.sv models/*.sv tb/cda_tb.sv ICG_MODEL.sv
    build/bench/obj/Vcda_tb +test=workload +period_ns=0.941

A run ends with ``BENCH PASS`` when every check passed, and with
``BENCH FAIL`` otherwise. The eleven runs must take less than 40 s together,
because gate-level simulation and mutation testing repeat them. On the RTL
they take about 36 s (``rtl_simulation_s`` of ``signoff run --only bench``),
most of it in table loads, because each edge of either clock costs a full
evaluation of the design. Every check prints what it checks as it runs, and a
failure prints the record or register value next to the expected one.

Checks in every run
-------------------

Every record is checked twice as it is taken. The model gives the whole
record bit for bit. The fit rules of :doc:`interface` are kept by the bench
itself from the beats and the table entries that it wrote: the window index
from the 12-bit difference of ``{frame, raster}`` and
``{pulse_frame, pulse_time}``, a record only for a fit that saw index 0 and
then index 15, the lane's records in the order of their index-15 samples,
``count`` equal to the number of samples above the baseline, the prior for a
fit with every sample clamped, and ``class`` from the thresholds in force.
The same rules give the expected ``DROPPED`` and ``FITS``, which must agree
with the model's and with the registers.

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
   * - ``sample_ready`` rises within 148 cycles of ``rst_n`` rising
     - Clocks and resets (4 to leave reset, 136 for the sweep, 8 for the
       ready path, see `Assumptions`_)
   * - ``reg_ack`` is low from the third ``reg_clk`` edge of a
       register-port reset until it ends
     - Clocks and resets
   * - ``reg_ack`` rises only with ``reg_req`` high, falls only after
       ``reg_req`` falls, and ``reg_rdata`` holds while ``reg_ack`` is high.
       The bench keeps ``reg_req`` high for up to two cycles after
       ``reg_ack`` rises, so that the last two are exercised.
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

``+seed`` moves the bench's own timing: gaps in ``sample_valid``, the
pattern of ``result_ready``, the phase of ``reg_clk`` against ``clk`` and the
beat at which a reset is asserted. ``reg_clk`` runs at 10 ns. In every run
but ``registers`` it runs at 2 ns while a table loads with the stream
stopped, which the specification allows because ``reg_clk`` is
asynchronous. A table write then takes about a third less simulation time,
and the streams keep the cheaper 10 ns clock. ``+reg_period_ns`` and
``+load_period_ns`` override the two periods, and ``+error_limit`` sets how
many failures are printed (40).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - 2,048 contacts (512 a lane) with interleaved pulse frames (pulse
       frame = contact mod 16), frames 0 to 31 at full rate with
       ``result_ready`` high. ``FIGURE field_cycles`` counts the cycles from
       the first accepted sample of frame 16 to the last of frame 31 and is
       checked against 8,200. The fits are then cleared and an aligned
       field is sent for ``FIGURE aligned_field_cycles``: each contact's
       frame number is offset by its pulse frame, so that every contact has
       the same window index in each beat and all 2,048 fits close in the
       last frame, as they do when every contact is pulsed in one frame.
       This keeps the tables of the first field and saves 2,048 register
       writes. Every record is checked, and the counters after each field. This run gives the
       activity for power, between ``FIGURE field_start_ns`` and
       ``FIGURE field_end_ns``.
     - Throughput target, finding R10, every record
   * - ``hazard``
     - Lane 0 sends one contact in 48 consecutive beats (three fits back to
       back), then three contacts in turn. Lanes 1 to 3 send 4, 11 and 23
       contacts in turn, so that every lane repeats a contact inside the
       lane's in-flight window. Gaps in ``sample_valid`` and
       ``result_ready``. Records bit for bit.
     - "A repeat of an in-flight contact"
   * - ``backpressure``
     - Two aligned fields of 64 contacts a lane. In the first,
       ``result_ready`` is low for 150 to 600 cycles at a time. In the
       second it is held low until the stream stops for 1,000 cycles and then
       for 2,000 more. Every record arrives exactly once and in order.
     - Finding R5, result port
   * - ``registers``
     - ``ID``, ``PARAMS``, ``STATUS``, ``COND_STATUS``, reset values of the
       thresholds and counters, unmapped and read-only addresses, thresholds
       read back, and a table entry written and read through an address
       with contact bit 9 set. Then 32 even contacts stream while the odd
       entry of the same table words is written and both entries are read
       back, and the even entries are rewritten in their unused bits. The odd contacts then
       stream with their new entries under other thresholds. Last, an aligned
       field of 64 contacts runs with ``result_ready`` held low until the
       stream stops: ``STATUS`` or ``COND_STATUS`` must show a beat waiting
       ahead of the table read, the entry of the last accepted beat's
       lane-0 contact is rewritten with baseline 0xFFFF, and that beat must
       see it (its sample is clamped). After the stream drains, both status
       bits must read 1. ``DROPPED``, ``FITS`` and ``CLASS_COUNT`` are read,
       cleared by a write and read as 0 after each phase.
     - Findings R4 and S4, "Table access while samples stream", "Both
       entries of one word", register map, table address alias
   * - ``clamp``
     - Signals at and below the baseline: at index 0 only, at index 15 only,
       at every index (intensity below, equal to the baseline, baseline
       0xFFFF, intensity 0 on baseline 0), at every other index, and fits
       with exactly 8 and 7 samples above the baseline against ``MIN_COUNT``.
       Also the signal extremes: one count above the baseline at current
       1023, full scale at current 1 and 0, and a rising signal.
     - Finding R12, review case S3, finding R8 (model's extremes)
   * - ``phase``
     - Pulse times later and earlier than the raster time, equal, one apart,
       and across the frame wrap (raster 255 against pulse time 0 and the
       reverse), with pulse frames 0, 1, 3, 5, 8, 12 and 15 and others.
     - Review case S2, "Fits"
   * - ``first_field``
     - From reset with spread pulse frames: no record before a fit has seen
       index 0, ``DROPPED`` against the model. The stream stops inside a
       field, the same contact numbers get new entries, every lane's fits are
       cleared through ``CONTROL`` (``LANE_STATUS``, ``DROPPED`` read during
       the sweep, ``STATUS`` bit 1 polled), and the new contacts stream from
       frame 6. No record mixes old and new contacts.
     - Finding R2, review case S1, "Lane initialization sweep"
   * - ``reset_idle``
     - A field under non-default thresholds, with counters left set. With
       the stream stopped and every record taken, ``rst_n`` is asserted alone
       for 8 cycles. No record leaves in the next 500 cycles, every class and
       lane counter reads 0 and the thresholds read their reset values. One
       index-15 sample of every contact, highest contact first, must then be
       dropped, and the first records after reset must match the model.
     - Finding R1
   * - ``reset_core``
     - ``rst_n`` alone for 8 cycles in mid-traffic, with register reads
       running through it: records before it are checked as a prefix of the
       model's, and the next phase's first beat waits at the port from the
       first cycle after it. A request raised inside a 40-cycle core reset is
       acknowledged only after the reset. A read is raised in the first
       ``reg_clk`` cycle after a reset ends. The core reset is then swept
       over every ``clk`` cycle of a register transfer: a table write at
       every cycle, and a threshold write, a threshold read and an ``ID``
       read in turn (see
       `Requests caught by a reset`_). A clean stream ends the run.
     - "A register request caught by the core reset", reset lengths
   * - ``reset_reg``
     - ``reg_rst_n`` alone for 4 cycles in mid-traffic. A write of
       ``SLOPE_SLOW`` raised inside the reset must be ignored. A read is
       raised in the first ``reg_clk`` cycle after it. Every record of the
       stream must arrive. The register-port reset is then swept over every
       ``reg_clk`` cycle of a transfer while samples stream.
     - "A register request caught by the register-port reset"
   * - ``reset_both``
     - Both resets together at their minimum lengths in mid-traffic: the
       tables keep their entries, the thresholds return to their reset
       values, a sample and a read wait from the first cycle after each reset
       ends. Both resets are then swept over every ``reg_clk`` cycle of a
       transfer.
     - Both resets together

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

The specification leaves these numbers open, and the bench uses the values
below.

* ``sample_ready`` may lag the end of the sweep by up to 8 cycles, for the
  registered ready path from the lanes through the conditioner to the top.
* An acknowledge that rises more than 4 ``reg_clk`` cycles after ``rst_n``
  falls belongs to a request that the core had not finished when the reset
  reached the top, because a finished access is acknowledged through a
  two-flop synchronizer and an output flop.

What is not tested
------------------

* Scan shift and the ``shift`` mode, which a separate scan simulation covers.
* Unknown values: Verilator has two states, so the checks for unknown
  outputs only act in a four-state simulator.
* ``CONTACTS_PER_LANE`` of 256 and 1,024: the bench is written for the 512
  that is built.
* Register bits above a threshold's width, which the specification does not
  define.
* Saturation of ``DROPPED`` and wrapping of ``FITS`` and the class counters,
  which need 2^32 events.
* A contact sent more than 16 times in one pulse period, whose ``count``
  saturates at 30.
* A counter cleared in the same cycle as an event that it counts.
* A ``CONTROL`` write while samples stream: the bench clears fits only with
  the stream stopped, because which samples had issued when the sweep starts
  depends on timing.
* A threshold write while records wait at the output.

Checking the checks
-------------------

Each check of the bench was seen to fail once on a bad input. The port and
reset checks failed against a top that breaks one rule at a time, and the
record, counter and register-read checks failed on case files with one
value changed.

Misses
------

Runs that fail on the design as it stands are listed here with the failing
check, and stay in the list until the design passes them. No run fails on
the RTL as it stands.
