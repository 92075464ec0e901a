Neuquen-CDA interface
=====================

Neuquen-CDA takes four samples a cycle from the stream hub, fits a charge-decay
line to each contact, and returns one 64-bit result record for each finished
fit. This document gives what you see at the top-level ports and in the
register map, and what happens wherever two requests meet on one address or
resource. The partitions' own ports are listed at the end for integration.

All numbers in this document are for ``CONTACTS_PER_LANE`` = 512, the value
that is built. Where a field depends on the parameter, the rule is given.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 941 ps in function mode, 10 ns in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low, taken asynchronously at the pin.
   * - ``reg_clk``
     - in
     - Register-port clock, 10 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low, taken asynchronously at the pin.

Each reset pin is sampled by a two-flop synchronizer in its own domain, so
every flop sees a synchronous reset. ``rst_n`` must be held low for at least
8 cycles of ``clk`` and ``reg_rst_n`` for at least 4 cycles of ``reg_clk``,
with both clocks running. The derivation is in the plan.

The core logic enters reset at most 4 cycles of ``clk`` after ``rst_n``
falls, and leaves it at most 4 cycles after ``rst_n`` rises. While the core is
in reset, ``sample_ready`` and ``result_valid`` are low and no register
request is served. After the reset the lanes run their initialization sweep,
which takes 128 cycles at every lane size because all banks are written at
once, and ``sample_ready`` stays low until every lane has finished.
``sample_ready`` rises at most 140 cycles of ``clk`` after ``rst_n`` rises,
unless a ``CONTROL`` write starts a sweep again. Register requests are served
during the sweep.

You must apply both resets at power-up. From the third edge of ``reg_clk``
after ``reg_rst_n`` falls until it has risen again, ``reg_ack`` is low and
``reg_req`` is ignored.
The core logic, the sample stream and the results are not affected.

The effect of each reset on a register request in flight is given under
`Requests that meet`_.

Sample port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``sample_valid``
     - in
     - 1
     - ``sample_data`` holds a beat.
   * - ``sample_ready``
     - out
     - 1
     - The design takes the beat in this cycle. Driven from a flop.
   * - ``sample_data``
     - in
     - 192
     - Four 48-bit slots. Slot ``k`` occupies bits ``48k+47`` to ``48k``.

A beat is accepted in each cycle in which ``sample_valid`` and
``sample_ready`` are both high. ``sample_ready`` does not depend on
``sample_valid`` in the same cycle. Slot ``k`` always carries a contact of
lane ``k``. Every beat carries four samples; there is no per-slot valid.

.. list-table:: Slot format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 9:0
     - ``contact``
     - Contact number within the lane. Only the low
       ``log2(CONTACTS_PER_LANE)`` bits are used (8:0 at 512), and the bits
       above them are ignored.
   * - 13:10
     - ``frame``
     - Frame number, 0 to 15, counting modulo 16.
   * - 21:14
     - ``raster``
     - Raster time of the sample within its frame, in 1/256 of a frame.
   * - 31:22
     - ``current``
     - Beam current, unsigned. Zero is taken as one.
   * - 47:32
     - ``intensity``
     - Detector intensity in counts, unsigned.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``result_valid``
     - out
     - 1
     - ``result_data`` holds a record. Driven from a flop.
   * - ``result_ready``
     - in
     - 1
     - The receiver takes the record in this cycle.
   * - ``result_data``
     - out
     - 64
     - Result record. Driven from a flop.

A record is delivered in each cycle in which ``result_valid`` and
``result_ready`` are both high. Once raised, ``result_valid`` stays high and
``result_data`` stays unchanged until the record is taken. Each finished fit
gives exactly one record.

.. list-table:: Result record
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 9:0
     - ``contact``
     - Contact number within the lane. The bits above the low
       ``log2(CONTACTS_PER_LANE)`` bits read 0.
   * - 11:10
     - ``lane``
     - Lane, equal to the slot that carried the contact.
   * - 13:12
     - ``class``
     - Class from the programmed thresholds (see `Classes`_).
   * - 29:14
     - ``intercept``
     - Fitted ``log2`` amplitude at the pulse, signed, 10 fraction bits.
   * - 45:30
     - ``slope``
     - Fitted decay rate in ``log2`` units per frame, signed, 11 fraction
       bits.
   * - 50:46
     - ``count``
     - Number of weighted samples in the fit, 0 to 16 in a normal field.
       A contact sent more than 16 times in one pulse period saturates at
       30.
   * - 63:51
     - ``quality``
     - Variance of the slope estimate in the variance format: exponent
       ``E`` in bits 63:59 and mantissa ``M`` in bits 58:51 give
       ``(1 + M/256) * 2^(1-E)``.

Fits
----

A contact is fitted over one pulse period of 16 frames. The time of a sample
since its contact's charging pulse is the 12-bit difference::

    d = ({frame, raster} - {pulse_frame, pulse_time}) mod 4096

in 1/256 of a frame. Its upper four bits are the window index. The sample
with index 0 starts a new fit, and the sample with index 15 closes it and
produces the record. The stream runs on across fields, because consecutive
fields image the same contacts, so a contact's fit covers frames
``pulse_frame`` to ``pulse_frame + 15`` modulo 16, which can span two fields.

The following rules settle the special cases.

* A sample with an index other than 0 whose contact has no open fit is
  dropped and counted in the lane's ``DROPPED`` register.
* A sample with index 0 on an open fit discards that fit and starts a new
  one. No record is produced for the discarded fit.
* A sample whose signal (intensity minus baseline) is zero or negative is
  clamped. It is counted in the fit's sample total but moves neither the
  coefficients nor the covariance, and it does not count in ``count``. A
  fit whose every sample was clamped reports the prior (intercept and slope
  0) with ``count`` 0.
* A fit's prior is placed at its first weighted (not clamped) sample.
  Clamped samples ahead of it, the index-0 sample included, therefore leave
  the record as if that sample had opened the fit. The weighted samples of a
  fit may arrive in any order, and several may share one time. The record
  is the weighted least-squares fit of all of them at their own times
  (``d``), whatever the order.
* Two samples of one contact may arrive closer together than the lane's
  update takes. The later one waits until the earlier one has been written
  back, so every sample is applied in arrival order.

After reset, or after a fit clear, the first field produces records only for
the contacts whose pulse frame is 0. The other contacts produce their first
record in the next field.

When the imaged contacts change, you must clear the fits, or the new
contacts' first samples would close the old contacts' fits. Take these
steps, and start each register read only after the one before it has
returned:

1. Stop the stream (``sample_valid`` low).
2. Read ``STATUS`` until bit 0 is 1.
3. Read ``COND_STATUS`` until bit 1 is 1.
4. Read ``LANE_STATUS`` of each lane until bit 1 is 1.
5. Write 1 to ``CONTROL`` of every lane.
6. Restart the stream. Samples sent during the sweep wait in front of the
   lanes and are applied after it.

You can write the new contacts' table entries at any time after
``COND_STATUS`` bit 1 has read 1 and before their first samples are sent.

The order of the reads is what makes the wait sound. A sample that leaves
the top's sample buffer or the conditioner is held by the next level's
landing flop in the following cycle, and each of these status bits covers
its level's landing flop. Once a level reads empty with the stream stopped,
no accepted sample can appear there again, and a sample that it passed on is
seen by the next read. A lane issues an index-15 sample only against a free
result credit, so while ``result_ready`` is held low the wait in step 4
lasts until it is released. After step 5 no sample accepted before step 1 is
applied to a fit after the clear, so no record mixes two contacts. Samples
that had issued before the ``CONTROL`` write still finish (see "Lane
initialization sweep" under `Requests that meet`_).

Classes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Condition, in order
     - Meaning
   * - 3
     - ``count < MIN_COUNT`` or ``intercept < AMP_MIN``
     - no usable fit
   * - 0
     - ``slope <= SLOPE_FAST``
     - fast decay, contact connected
   * - 1
     - ``slope <= SLOPE_SLOW``
     - intermediate decay, resistive open
   * - 2
     - otherwise
     - slow decay, floating node

Intercept and slope compare signed, ``count`` and ``MIN_COUNT`` unsigned. Each class has a 32-bit counter of the records
delivered with that class, which wraps.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request, level.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge, level. Driven from a flop.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high. Driven from flops.

The port is a four-phase handshake on ``reg_clk``. You raise ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and keep them so until
``reg_ack`` rises. You then lower ``reg_req``, and may start the next request
once ``reg_ack`` has fallen. ``reg_rdata`` holds the read value from the rise
of ``reg_ack`` until ``reg_req`` falls; after a write it reads 0. A request
to an unmapped address is acknowledged, reads 0 and writes nothing.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x0CDA0001``
   * - ``0x0001``
     - ``STATUS``
     - R
     - Bit 0: the top's sample buffer is empty. Bit 1: some lane is running
       its initialization sweep.
   * - ``0x0002``
     - ``PARAMS``
     - R
     - ``CONTACTS_PER_LANE``.
   * - ``0x0004``
     - ``SLOPE_FAST``
     - RW
     - Bits 15:0, signed, slope format. Reset ``0xF000`` (-2.0).
   * - ``0x0005``
     - ``SLOPE_SLOW``
     - RW
     - Bits 15:0, signed, slope format. Reset ``0xFE00`` (-0.25).
   * - ``0x0006``
     - ``AMP_MIN``
     - RW
     - Bits 15:0, signed, intercept format. Reset ``0xEC00`` (-5.0).
   * - ``0x0007``
     - ``MIN_COUNT``
     - RW
     - Bits 4:0. Reset 8.
   * - ``0x0008`` to ``0x000B``
     - ``CLASS_COUNT0`` to ``CLASS_COUNT3``
     - R, write clears
     - Records delivered in each class.
   * - ``0x1000`` to ``0x1FFF``
     - ``TABLE``
     - RW
     - Contact table entry. Bits 11:10 give the slot, bits 9:0 the contact.
       Contact bits above the low ``log2(CONTACTS_PER_LANE)`` bits are
       ignored, as in the slot format.
   * - ``0x2000`` to ``0x23FF``
     - lane registers
     - see below
     - Bits 9:8 give the lane, bits 7:0 the register.
   * - ``0x3000``
     - ``COND_STATUS``
     - R
     - Bit 0: the conditioner holds no beat ahead of its table read. Bit 1:
       the conditioner holds no sample, so every beat that it took has been
       passed to the lanes.

Unlisted addresses read 0. Bits outside a register's listed field read 0 and
are not stored. Registers reset on the core reset only.

.. list-table:: Contact table entry
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``baseline``
     - Dark baseline in counts, unsigned.
   * - 19:16
     - ``pulse_frame``
     - Frame of the contact's charging pulse.
   * - 27:20
     - ``pulse_time``
     - Raster time of the pulse within that frame.
   * - 31:28
     -
     - Stored and read back, not used.

The tables are SRAM and are not reset. Software writes every entry that it
uses before the first sample of that contact.

.. list-table:: Lane registers (offset within the lane)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - ``0x00``
     - ``LANE_STATUS``
     - R
     - Bit 0: the initialization sweep is running. Bit 1: the lane's input
       register and input buffer are empty, so every sample that the lane
       took has issued.
   * - ``0x01``
     - ``CONTROL``
     - W
     - Writing 1 to bit 0 clears every fit by running the sweep again. Such
       a write during a sweep starts the sweep again. Reads 0.
   * - ``0x02``
     - ``DROPPED``
     - R, write clears
     - Samples dropped because their contact had no open fit. Saturates.
   * - ``0x03``
     - ``FITS``
     - R, write clears
     - Records produced by the lane. Wraps.

Requests that meet
------------------

Table access while samples stream
  A table access is ordered against the samples at the conditioner's table
  read. A read holds the beat at the table read for one cycle and a write
  for two, because the 64-bit word holds two entries and is read, merged and
  written back. Every sample that reaches the table read after the write
  sees the new entry, including beats that were accepted at the sample port
  before the request but were still waiting, for example behind a stalled
  lane. Samples that passed the table read before it see the old entry. To
  change an entry with no sample in doubt, stop the stream and wait for
  ``STATUS`` bit 0 and then for ``COND_STATUS`` bit 0 before you write.

Both entries of one word
  A write changes only its own 32-bit entry. The other entry of the word is
  read and written back unchanged.

A repeat of an in-flight contact
  See `Fits`_. The repeat waits at the lane's issue stage until the earlier
  update has been written back, and the lane's later samples wait behind it.

A counter cleared while it counts
  When a write that clears a counter and an event that it counts fall in
  the same cycle, the counter reads 1 afterwards.

Lane initialization sweep
  After reset and after a ``CONTROL`` write, the lane writes every state
  entry empty. Samples that had already issued when ``CONTROL`` was written
  finish and still produce their records and counts, but their state
  writes give way to the sweep, so the cleared entries stay empty. The
  lane's ``slot_ready`` is low during the sweep, so the stream stops at the
  conditioner. A sample waiting in the lane's input buffer is applied after
  the sweep. After the steps for a change of the imaged contacts (see
  `Fits`_), no sample of the old contacts waits there. Register reads of the
  lane are served during the sweep.

A register request caught by the core reset
  A request that the core had not finished when the reset reached the top
  is served after the reset, and only then acknowledged. A request that the
  core had finished is answered with its result: a read returns the value
  from before the reset, and a write may then be undone by the reset.

A register request caught by the register-port reset
  The port drops ``reg_ack`` and forgets the request. If the core had already
  started the access, it finishes it but raises no acknowledge. After
  ``reg_rst_n`` rises, you start again with ``reg_req`` low.

A threshold write while records wait
  Records already classified and waiting at the output keep their class.

Scan port
---------

The design has 12 scan chains. ``scan_in[k]`` feeds chain ``k`` and
``scan_out[k]`` shows its last flop. Chains 0 to 10 shift on ``clk`` and
chain 11 on ``reg_clk``, both at 10 ns while ``scan_enable`` is high.

In function mode you must hold ``scan_enable`` low. Every scan flop then
takes its functional input, so ``scan_in`` is ignored, and ``scan_out``
carries no defined value and must not be sampled.

Partition ports
---------------

Every partition input lands on a flop and every output leaves a flop. At a
partition boundary a beat moves in every cycle in which ``valid`` is high.
The sender raises ``valid`` only while its registered copy of the
receiver's ``ready`` is high, so up to two beats arrive after ``ready``
falls, and the receiver keeps room for them.

.. list-table:: ``cda_conditioner``
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
   * - ``sample_valid``, ``sample_data``
     - in
     - 1, 192
   * - ``sample_ready``
     - out
     - 1
   * - ``slotN_valid``, ``slotN_contact``, ``slotN_index``, ``slotN_time``,
       ``slotN_logval``, ``slotN_var``, ``slotN_noweight`` (N = 0 to 3)
     - out
     - 1, 10, 4, 12, 16, 13, 1
   * - ``slotN_ready``
     - in
     - 1
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
   * - ``scan_enable``, ``scan_in``
     - in
     - 1, 2
   * - ``scan_out``
     - out
     - 2

.. list-table:: ``cda_lane``
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
   * - ``slot_valid``, ``slot_contact``, ``slot_index``, ``slot_time``,
       ``slot_logval``, ``slot_var``, ``slot_noweight``
     - in
     - 1, 10, 4, 12, 16, 13, 1
   * - ``slot_ready``
     - out
     - 1
   * - ``fit_valid``, ``fit_data``
     - out
     - 1, 60
   * - ``fit_ready``
     - in
     - 1
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
   * - ``scan_enable``, ``scan_in``
     - in
     - 1, 2
   * - ``scan_out``
     - out
     - 2

``fit_data`` is the result record without ``lane`` and ``class``: bits 9:0
``contact``, 25:10 ``intercept``, 41:26 ``slope``, 46:42 ``count`` and 59:47
``quality``.

Each lane keeps ``slot_ready`` low during its reset and its initialization
sweep. The ``cfg`` bus is a single-request bus on ``clk``. The top raises
``cfg_req`` for one cycle with the other request signals valid in that
cycle, and the partition answers with a one-cycle ``cfg_ack`` and
``cfg_rdata`` some cycles later. Every ``cfg_req`` gets exactly one
``cfg_ack``, also during a sweep, and a partition that is reset drops the
request. The top has at most one request outstanding and sends none while
the partitions are in reset. ``cfg_addr`` carries the full register address.

The slot fields are those of the conditioner's output: ``index`` is the
window index, ``time`` the 12-bit time ``d``, ``logval`` the signed
``log2(signal / current)`` with 10 fraction bits, ``var`` the sample's
variance in the variance format, and ``noweight`` marks a clamped sample, which carries ``var`` ``0x0FF`` and
the ``logval`` of a one-count signal. ``contact`` is the slot's 10-bit
contact field unchanged. The variance format is the one of the
``quality`` field: ``var[12:8]`` is the exponent ``E`` and ``var[7:0]`` the
mantissa ``M`` of ``(1 + M/256) * 2^(1-E)``.
