Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below was shown by a failing
case, and the plan was then corrected. A second review of the plan added the
cases S1 to S4. Cases D1 to D4 were shown later against the design, and the
specification was corrected in the same way. Test runs are named as in
:doc:`testplan`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - A class counter gated on "class-2 record taken" is reset for 20
       cycles with no record moving. Its gated clock never rises, so it keeps
       its old count. A gated valid bit that should reset to 0 repeats one
       contact's write and record every cycle.
     - serious
     - A gated flop with a synchronous reset gets ``enable | reset`` as its
       gate enable, and stage valid bits stay on the ungated clock.
     - bench ``reset_idle``: reset with traffic stopped, then counters,
       valids and the first record after reset
   * - R2
     - After reset, a contact with pulse frame 5 sees frames 0 to 4 as
       indices 11 to 15 on an empty entry, and index 15 emits a five-sample
       fit with intercept and slope 0.
     - serious
     - An entry is opened only by index 0. Another index on an empty entry
       is dropped without a write and counted, and index 15 emits only from
       an open fit.
     - bench ``first_field``: no record before index 0, ``DROPPED`` against
       the model
   * - R3
     - At 1,024 contacts a lane, contact 600 maps to table word 300, past
       the 256-word macro, and 16 state macros in one row are 198 um wide in
       a 104 um lane.
     - serious
     - ``max(1, CONTACTS_PER_LANE / 512)`` tables a slot. The RTL accepts
       256 to 1,024, the top passes the value to every partition, and the
       floorplan is drawn for the value chosen, 512.
     - run ``runs/`` elaboration and synthesis of the partitions at 256 and
       1,024, and ``tests/top/sizes.sh``: the top at 256 and 1,024
   * - R4
     - A 32-bit write of contact 6's entry rewrites all of word 3, since the
       table has no write mask, and destroys contact 7's entry. The single
       port is read on every beat, so the write has no cycle.
     - serious
     - A table write is a read-modify-write that holds the beat at the
       table read for two cycles, a read for one. The order is fixed at the
       table read.
     - bench ``registers``: both entries of one word written and read while
       samples stream
   * - R5
     - In an aligned field lane 0 issues an index-15 sample every cycle and
       the merger takes one record in four. About 21 records are inside the
       fixed-latency pipeline when the registered ready falls, with room for
       two.
     - serious
     - Eight-entry result FIFO in each lane. An index-15 sample issues only
       against a free credit, so every stall is taken at issue.
     - bench ``backpressure``: ``result_ready`` low for long stretches, an
       aligned field, every record once
   * - R6
     - With ``rclk`` and ``wclk`` free-running, each register file draws
       5.85 mW against a budget of 2.5 mW, and the die's macros about
       200 mW.
     - serious
     - Each bank's ``rclk`` is gated on its read enable and ``wclk`` on its
       write enable. Each table clock is gated on its chip enable.
     - power and IR in the partitions' sign-off (r24): lane 69.9 mW with
       32.0 mW in its macros, conditioner 42.1 mW with 24.0 mW, IR drop
       0.32% in each
   * - R7
     - The top's registers sit near the clock root on a local tree (about
       100 ps), while partition flops arrive near 420 ps, a skew of about
       300 ps against the limit of 100 ps.
     - serious
     - A sixth H-tree branch, delay-matched to the taps, feeds the top's own
       registers.
     - ``make flat-timing`` (r37): flop skew across the levels is 83.3 ps
       at the slow corner and 68.3 ps at the fast corner, against 100 ps
   * - R8
     - With a prior of 64 and 16-bit operands, the final ``P22`` of a
       16-frame fit is 1.5 LSB. The slope's gain is then wrong by about two
       thirds, and for a contact 256 times brighter ``P22`` rounds to zero.
     - serious
     - The state keeps the values with a wide range (``d1``, ``S`` and
       ``h``) as 16-bit floats, each with its own exponent, and operands are
       normalized after the read. The model states the error bound at the
       dimmest and brightest signal.
     - ``model/lane_error.py`` at both extremes, and the bench vectors
       drawn from the model
   * - R9
     - Read as SDC delays, 25% on each side lets each partition spend 706
       ps, and the flat path needs 1,412 ps in 941.
     - minor
     - The budgets are the share spent inside each partition, so the SDC
       delays are 75% between partitions and 65% towards the top.
     - ``make flat-timing`` (r37): every port keeps its share. The
       conditioner's inputs, its configuration inputs among them, spend at
       most 32.5% against 35%
   * - R10
     - With every contact pulsed in one frame, all fits end in that frame
       and the field takes 9,728 cycles.
     - minor
     - The throughput target applies to interleaved pulse frames. The
       aligned case is measured as its own figure.
     - bench ``workload``: ``field_cycles`` and ``aligned_field_cycles``
   * - R11
     - The denominator is ``1/w + s``, but the slot sends ``w`` and the only
       reciprocal is of that sum.
     - minor
     - The slot sends the variance ``v = 1/w``, from an exp2 table on its
       ``log2`` value.
     - model and bench vectors
   * - R12
     - Intensity 100 on a baseline of 120 gives a signal of -20, whose
       ``log2`` is undefined.
     - minor
     - The signal is clamped to one count and the sample is marked
       ``noweight``. A fit whose every sample is clamped reports the prior
       with ``count`` 0.
     - bench ``clamp``
   * - S1
     - One 16-frame field after reset, with pulse frames spread, gives
       records only for the 128 contacts with pulse frame 0. If the next
       field images other contacts, its first frames close the old fits and
       mixed records leave without an error.
     - serious
     - Partly fixed. When the imaged contacts change, software stops the
       stream, waits for ``STATUS`` bit 0, ``COND_STATUS`` bit 1 and each
       lane's ``LANE_STATUS`` bit 1 in that order, and only then clears the
       fits (lane ``CONTROL``), as :doc:`interface` gives under "Fits".
       ``COND_STATUS`` bit 1 and ``LANE_STATUS`` bit 1 cover every sample
       from the conditioner's landing flop until its lane issues it, so no
       sample of the old contacts is applied after the clear, and no record
       mixes two contacts. Fits stay on pulse periods, because closing every
       fit at the field's end needs about 12 more macros to hold the records
       (see the specification, "Fits and fields"). What remains is that
       the first field after reset or a clear gives records only for the
       contacts with pulse frame 0. The design does not notice a change of
       contacts by itself, so records still mix if software skips the
       steps, and while ``result_ready`` is held low the wait lasts until
       it is released.
     - bench ``first_field``: records of the first field and after a clear.
       Bench ``contact_change``: the steps for a change of contacts
   * - S2
     - A contact pulsed at raster time 200 and imaged at raster time 100
       gets index 0 in its pulse frame, so a sample taken before the pulse
       starts the new fit.
     - serious
     - Time and index come from one 12-bit difference of
       ``{frame, raster}`` and ``{pulse_frame, pulse_time}``.
     - bench ``phase``
   * - S3
     - A clamped sample still carries the largest finite variance, so nine
       clamped samples move the slope of a fast decay by 15%, and a clamped
       sample at index 0 sets the intercept to 0.
     - serious
     - Each slot carries a ``noweight`` flag. The lane then skips the
       update, keeps the state (the prior at index 0) and counts the
       sample.
     - bench ``clamp``
   * - S4
     - Under back-pressure, beats accepted before a table write but still
       waiting ahead of the table read see the new entry, while the plan
       promised the old one.
     - minor
     - The order is defined at the table read. ``STATUS`` bit 0 and then
       ``COND_STATUS`` bit 0, read in that order, tell software that no beat
       is waiting there.
     - bench ``registers``: table write under back-pressure
   * - D1
     - A contact's index-0 sample is clamped (intensity 0 at frame 0), and
       weighted samples follow at frame 2 (intensity 8192, twice) and at
       frames 3 to 15 (intensity ``2^(15 - frame)``), all at raster 0 and
       current 1. The fit was referred to the time of the clamped sample,
       so the first weighted update landed at ``tau`` above 0 and left a
       large rank-one covariance plus a part far below the resolution of
       the 16-bit mantissas, and the second sample was fitted from
       truncation noise. The record gave intercept 1244 and slope 3611
       (class 2) instead of 15360 and -2048 (class 1).
     - serious
     - The fit's prior is placed at its first weighted sample, which sets
       ``t0`` to its own ``d`` and is applied at ``tau = 0``
       (:doc:`lane`, "Update"). Clamped samples ahead of it leave no trace.
     - bench ``clamp`` (second phase), lane unit case ``clamped_first``, and
       ``model/lane_error.py`` (second table)
   * - D2
     - After a clamped index-0 sample, repeats of the first weighted sample
       (frame 1 six times at intensity 8192, then frames 2 to 15) gave
       intercept 13726 and slope -501 instead of 13611 and -474. The repeats
       land at ``tau = 0``, where ``P11`` lies far below the shared exponent
       of ``P22``, so each repeat was weighed against a ``P11`` of 0, its
       value was lost and ``P22`` grew until its exponent saturated.
     - serious
     - Repeats take the same update as every other sample. A sample at
       ``t0`` adds nothing to ``S`` and ``h``, moves ``a`` by its share, and
       adds its weight to ``1/d1`` (:doc:`lane`, "Update").
     - bench ``clamp`` (third phase), lane unit case ``repeated_first``,
       and ``model/lane_error.py`` (second table)
   * - D3
     - After a clamped index-0 sample, a weighted sample earlier in time than
       the fit's first weighted sample (frame 8 first, then frames 1 to 7 and
       9 to 15) was fitted at ``d + 4096``: intercept 10265 and slope 250
       instead of 13730 and -502. The interface lets the samples of a period
       arrive in any order.
     - serious
     - Elapsed time ``tau = d - t0`` is signed, and a sample earlier than
       ``t0`` takes the same update as any other (:doc:`lane`, "Update").
       The state holds weighted means and sums about them, so the record
       does not depend on the arrival order apart from rounding.
     - bench ``clamp`` (third phase), lane unit case ``out_of_order``, and
       ``model/lane_error.py`` (second table)
   * - D4
     - After a clamped index-0 sample, frame 2 at raster 0 (intensity 8192)
       and at raster 1 (4096) and frames 3 to 15 at ``2^(15 - frame)``, all
       at current 1, gave intercept 15334 and slope -2038 instead of the
       weighted fit's 14896 and -1862. The second weighted sample set the
       slope of the line through the first two, about ``(y2 - y1) / tau``,
       which lay beyond the range of the slope state, so the slope
       saturated and the later samples corrected a wrong state. At fewer
       raster steps apart the shared-exponent covariance lost its precision
       as well. Fits whose first two weighted samples lay a few raster steps
       apart were off by hundreds of LSB, with index 0 clamped or weighted
       and in either arrival order.
     - serious
     - The state keeps the weighted mean time ``t0`` and value ``a``,
       ``d1 = 1 / sum(w)`` and the sums ``S`` and ``h`` about the means,
       each of the last three as a 16-bit float with its own exponent. The
       slope is formed only in the record, as ``h / S`` saturated to the
       record's range (:doc:`lane`, "Update" and "Formats"). Every weighted
       sample takes the same update, with no special case for samples at
       one time or earlier than the others.
     - ``model/lane_error.py`` (third table), lane unit case
       ``close_first``, and bench ``clamp`` (fourth phase)

A register request caught by the core reset is served after the reset (see
:doc:`interface`, "Requests that meet"). It is covered by the bench's reset
runs.
