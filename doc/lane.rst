Fit lane
--------

Each lane keeps a weighted two-parameter recursive least-squares fit for every
one of its ``CONTACTS_PER_LANE`` contacts and updates it with one sample per
cycle. A sample reads its contact's 128-bit state from the state memory, runs
through a fixed-latency update pipeline, and is written back 21 cycles after
the read. The sample with window index 15 also produces a ``fit_data``
record. The bit-accurate reference is ``model/lane.py``, and the RTL matches it
bit for bit.

Update
~~~~~~

The regressor is ``phi = [1, tau]``, where ``tau`` is the signed time since
the fit's origin in units of four frames::

    tau = (d - origin) / 1024

Here ``d`` is the slot's 12-bit time and ``origin`` is kept in the state.
The index-0 sample sets ``origin`` to its own ``d``, and while the fit has no
weighted sample (``fill`` 1) the next weighted (not clamped) sample sets it
again. The first weighted update then has ``tau = 0``, so from the diagonal
prior it leaves a covariance with no off-diagonal term. Referred to an earlier
time, such as that of a clamped index-0 sample, the covariance after the
first weighted sample would be a large rank-one term plus a part far below
the resolution of the 16-bit mantissas, and a second weighted sample close to
the first would be fitted from truncation noise. The first weighted sample
can fall in any of the 16 windows, so ``origin`` keeps all 12 bits of ``d``.
The intercept is moved back to the pulse when the record is formed.

Samples of a period may arrive in any order. A weighted sample whose ``d`` is
below ``origin`` becomes the fit's origin (see `Earlier samples`_), so every
weighted sample applied so far lies at ``tau`` of 0 or more.

For variance ``v``, coefficients ``theta = [a, c]``, covariance ``P`` and its
determinant ``det``, one update is::

    u = P phi        s = phi' u        g = 1 / (v + s)
    e = y - a - c tau
    a += g u1 e      c += g u2 e
    P := g (v P + det [tau^2, -tau; -tau, 1])
    det := g v det

For two parameters the covariance line equals ``P - g u u'``, because
``s P - u u'`` is ``det`` times the outer product of ``[tau, -1]``. Since
``tau`` is never negative in this form, ``P12`` is never positive, and every
term of the line is non-negative, so there is no cancellation. The plain form
``P - g u u'`` subtracts nearly equal terms after the first sample, when the
prior is large, and 16-bit mantissas then lose the covariance.

While every weighted sample of the fit shares one time, ``P`` is diagonal
with ``P22`` at the prior's ``2^20``, and ``P11`` is far below the resolution
of the shared exponent. Such a fit is recognized by ``tau = 0``, ``Q12 = 0``
and ``P22`` equal to the prior's (mantissa ``0x8000``, ``eP`` 63). Its
update takes ``P11 = det / 2^20`` for ``u1`` and ``s``, keeps ``P22`` and
``P12``, and stores ``P11`` as 0. Without this, a repeat of the first weighted
sample would be weighed against a ``P11`` of 0, and ``P22`` would grow with
every repeat.

Earlier samples
^^^^^^^^^^^^^^^

A weighted sample with ``d`` below ``origin`` is applied at its own time,
which becomes the new ``origin``. ``u``, ``s`` and ``e`` are formed as above
with the negative ``tau``. Moved to the sample's time, the covariance before
the update has ``P11 = s`` and ``P12 = u2``, and ``u2`` is never positive
there. The update is then::

    a := y - g v e                 c += g u2 e
    P := g [v s, v u2; v u2, v P22 + det]
    det := g v det

``v s`` and ``v u2`` take the top 12 bits of the ``s`` and ``u2``
mantissas, which keeps the two products small, and the three covariance
terms are brought to one exponent and packed as in the other updates.

A clamped sample (``noweight``) skips the update. At index 0 the state is set
to the prior before the update.

Formats
~~~~~~~

Every multiplier operand is at most 16 bits. Values with a wide range are
carried as a 16-bit mantissa and an exponent, and the three covariance
entries share one exponent.

.. list-table:: State entry (128 bits, bits 63:0 in the low macro of the bank)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 4:0
     - ``fill``
     - 0 for an empty entry, otherwise the weighted sample count plus one
       (count saturates at 30)
   * - 12:5
     - ``origin``
     - bits 7:0 of ``origin``, the time of the fit's first weighted sample
       (see `Update`_)
   * - 31:13
     - ``a``
     - intercept at the origin, signed, 13 fraction bits, saturating
   * - 51:32
     - ``c``
     - slope per four frames, signed, 13 fraction bits, saturating
   * - 67:52, 83:68, 99:84
     - ``P11``, ``Q12``, ``P22``
     - unsigned mantissas, ``Q12 = -P12``
   * - 105:100
     - ``eP``
     - ``P = mantissa * 2^(eP - 58)``
   * - 109:106
     - ``origin``
     - bits 11:8 of ``origin``
   * - 120:110
     - ``det``
     - mantissa bits 14:4, the 16-bit mantissa rounded to 12 bits with the
       leading one implicit (bits 3:0 taken as 0 when read)
   * - 127:121
     - ``eD``
     - ``det = mantissa * 2^(eD - 102)``, and ``eD = 0`` means zero

The prior is ``a = c = 0``, ``P = 2^20 I`` (mantissas ``0x8000``, ``eP``
63) and ``det = 2^40`` (``eD`` 127, stored mantissa bits 0), with ``origin``
set to ``d`` of the index-0 sample. The sweep writes all zeros, which is an
empty entry.

The slot fields enter as ``y = logval / 1024`` and
``v = (256 + M) * 2^(-7 - E)``. The prediction error ``e`` is formed exactly
at 23 fraction bits and normalized. The denominator sum ``s = u1 + u2 tau``
is formed exactly from the wide ``u`` and normalized from 41 bits.

Every narrowing to a 16-bit mantissa truncates. The determinant is rounded
half up to 12 bits when it is stored, and a carry out of the mantissa raises
``eD`` by one (at ``eD`` 127 the mantissa stays all ones). Truncating it
instead biased ``det`` low at every update, and a fit that repeats its
first weighted sample carries that sample's weight in ``det`` alone. A coefficient step
``g u e`` is truncated in magnitude and then added with its sign, and ``a``
and ``c`` saturate. The record rounds half up:

.. list-table:: Record fields from the state
   :header-rows: 1

   * - Field
     - Value
   * - ``intercept``
     - ``(a * 2^10 - c * origin + 2^12) >> 13`` with the 12-bit ``origin``,
       saturated to 16 bits
   * - ``slope``
     - ``(c + 8) >> 4``, saturated to 16 bits
   * - ``count``
     - weighted samples of the fit
   * - ``quality``
     - ``P22 / 16`` (the slope variance per frame squared) in the variance
       format, mantissa truncated; at or above 4 it reads ``E = 0, M = 255``,
       below ``2^-30`` it reads ``E = 31, M = 0``

A fit whose every sample was clamped reports intercept 0, slope 0, count 0 and
the prior's quality, ``E = 0, M = 255``.

Reciprocal
~~~~~~~~~~

The denominator ``v + s`` is normalized to a mantissa ``D`` in
``[2^15, 2^16)``. Bits 14:8 of ``D`` select a seed from a 128-entry table,
``x0 = round(2^24 / (257 + 2i))``, the reciprocal at the middle of each
interval. One Newton step follows: ``r`` is bits 31:16 of the complement of
``D * x0`` (``2 - D x0``, one unit in the last place low), and the gain is
the top of ``x0 * r``. For every ``D`` the relative error of the gain is
below ``2.1 * 2^-15``. Only ``D = 0xFFFF`` gives a product below ``2^30``,
and its gain is held at ``0x8000`` to keep the mantissa normalized. The table
is built by a constant function in ``cda_lane_reciprocal``.

Pipeline
~~~~~~~~

A sample issues in cycle 0 and its state is written at the end of cycle 21,
so read to write is 21 cycles. The update never stalls after issue.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - hazard and credit check, read address and read enable to the bank
   * - 1
     - macro read, bank multiplexer
   * - 2
     - entry decode, prior at index 0, signed elapsed time, single-time and
       earlier-sample flags, drop decision
   * - 3 to 4
     - first products (``Q12 tau``, ``P22 tau``, ``c tau``, ``v P``,
       ``v det``, ``det tau``), sample minus intercept
   * - 5
     - ``u1``, ``u2``, error sum, variance block
   * - 6
     - normalize ``u``, error magnitude, start ``|u2| tau`` and ``det tau^2``
   * - 7
     - normalize the error, sum ``det tau^2``
   * - 8
     - ``s`` exact, scale the determinant block and compare it with the
       variance block, start the error products
   * - 9
     - normalize ``s``, covariance sums
   * - 10
     - compare the exponents of ``s`` and ``v``, normalize the sums
   * - 11
     - denominator ``v + s``, start ``v s`` and ``v u2`` of an earlier sample
   * - 12
     - seed lookup, an earlier sample's covariance terms on one exponent
   * - 13 to 14
     - ``D x0``
   * - 15 to 16
     - ``x0 (2 - D x0)``
   * - 17 to 18
     - gain products for ``a``, ``c``, ``P`` and ``det``
   * - 19
     - scale the coefficient steps, pack ``P`` and ``det``
   * - 20
     - coefficient update with saturation, determinant rounding, entry
       assembly
   * - 21
     - state write
   * - 22 to 23
     - ``c * origin``, rounding, quality, push to the result buffer

Every 16x16 multiply takes two cycles: partial products reduced to two rows
in the first, the final add in the second.

Issue, hazards and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stall is taken at issue. The head of the input buffer issues unless one
of these holds:

* the initialization sweep is running;
* a valid sample in cycles 1 to 21 has the same contact (the hazard table is
  the contact register of each of those 21 stages);
* the head has index 15 and no result credit is free.

A repeat therefore issues one cycle after the earlier sample's write, at the
earliest 22 cycles after it, and a read and a write never meet on one address
in one cycle. Later samples wait behind a stalled head, so every sample is
applied in arrival order.

Eight credits match the eight-entry result buffer. An index-15 sample takes a
credit at issue. The credit comes back when its record leaves the buffer for
``fit_data``, or in cycle 2 when the entry turns out to be empty and the
sample is dropped.

Ports
~~~~~

The input register and a five-entry input buffer receive ``slot_*``.
``slot_ready`` is driven from a flop and is high when the buffer, after this
cycle's push and pop, has room for the beat on the wire and three more. That
is enough for the two beats that a sender may still start after ``ready``
falls, and keeps one sample per cycle with ``ready`` registered on both
sides.

``fit_ready`` is registered, and a record moves from the result buffer to
the ``fit_valid`` and ``fit_data`` flops only while that copy is high.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

After reset and after a ``CONTROL`` write the lane writes every entry empty,
all banks at once, one row per cycle, which takes 128 cycles at every lane
size. ``slot_ready`` is low and nothing issues meanwhile. After reset,
``slot_ready`` rises 130 cycles after the lane's ``rst_n`` rises. A clear
during a sweep, also the one after reset, starts it again from row 0.
Samples already issued when a ``CONTROL`` write arrives finish their update,
count in ``DROPPED`` and ``FITS`` and produce their records, but their state
writes give way to the sweep, so they count as applied before the clear.
Samples still in the input register or the input buffer are applied after
the sweep. The procedure for a change of the imaged contacts (interface
specification, section Fits) waits for ``LANE_STATUS`` bit 1 before it
writes ``CONTROL``, so that none are left there.

Registers
~~~~~~~~~

A ``cfg`` request is registered, and ``cfg_ack`` and ``cfg_rdata`` follow two
cycles after ``cfg_req``. ``LANE_STATUS`` is sampled in the cycle after
``cfg_req``. Its bit 0 is high while the initialization sweep runs, and its
bit 1 while the input register and the input buffer are both empty, so
every sample that the lane took has issued. A sample that has issued is
not covered, and finishes as described under `Initialization sweep`_.
``DROPPED`` counts in cycle 2 and ``FITS`` when a record enters the result
buffer. A write that clears a counter in the cycle of a new event leaves the
counter at 1.

Error bound
~~~~~~~~~~~

The fixed-point fit is compared with a double-precision weighted
least-squares fit of the same slot fields (numpy). Each fit has 16 samples,
one a frame at one raster time, at a signal of 4 counts or of 65,000 counts
and a current of 512, with decay rates from 0 to 2 ``log2`` per frame.
Counts are drawn from a Poisson distribution, and the slot fields are formed
as the conditioner would form them, so a sample of 0 counts is clamped and
some fits at 4 counts start with a clamped sample. The script checks
``count`` against the number of weighted samples in every fit, but compares
the fit itself only where its weighted samples fall on at least three
different times. The others are left out: with fewer than two times the
double-precision fit is not determined, and fits with two were not
measured, so the bound is not stated for them. Run::

    python3 model/lane_error.py

.. list-table:: Largest error against double precision, fits in time order (seed 1, 200 fits per row)
   :header-rows: 1

   * - Signal
     - Rate
     - Fits compared
     - Left out
     - Intercept (LSB)
     - Slope (LSB)
     - Quality (relative)
   * - 4 counts
     - 0
     - 200
     - 0
     - 1.002
     - 0.690
     - 0.00349
   * - 4 counts
     - 0.0625
     - 200
     - 0
     - 1.031
     - 0.683
     - 0.00374
   * - 4 counts
     - 0.25
     - 200
     - 0
     - 1.171
     - 0.734
     - 0.00338
   * - 4 counts
     - 1
     - 124
     - 76
     - 1.000
     - 0.708
     - 0.00376
   * - 4 counts
     - 2
     - 9
     - 191
     - 0.701
     - 0.429
     - 0.00376
   * - 65,000 counts
     - 0
     - 200
     - 0
     - 0.961
     - 0.633
     - 0.00272
   * - 65,000 counts
     - 0.0625
     - 200
     - 0
     - 0.991
     - 0.634
     - 0.00373
   * - 65,000 counts
     - 0.25
     - 200
     - 0
     - 1.396
     - 0.669
     - 0.00287
   * - 65,000 counts
     - 1
     - 200
     - 0
     - 1.321
     - 0.776
     - 0.00431
   * - 65,000 counts
     - 2
     - 200
     - 0
     - 1.152
     - 0.989
     - 0.00379

A second table starts every fit with a clamped index-0 sample. A repeated
fit sends the time of its first weighted sample 2 to 8 times, the copies
equal or drawn anew, and a shuffled fit sends indices 1 to 14 in a random
order. Fits with fewer than three weighted times are left out.

.. list-table:: Largest error against double precision, repeated and shuffled fits (seed 1001, 200 fits per row)
   :header-rows: 1

   * - Arrival
     - Signal
     - Rate
     - Fits compared
     - Left out
     - Intercept (LSB)
     - Slope (LSB)
     - Quality (relative)
   * - repeated
     - 4 counts
     - 0
     - 200
     - 0
     - 1.296
     - 0.649
     - 0.00400
   * - repeated
     - 4 counts
     - 0.0625
     - 200
     - 0
     - 1.353
     - 0.662
     - 0.00390
   * - repeated
     - 4 counts
     - 0.25
     - 200
     - 0
     - 1.365
     - 0.637
     - 0.00410
   * - repeated
     - 4 counts
     - 1
     - 51
     - 149
     - 1.000
     - 0.667
     - 0.00376
   * - repeated
     - 4 counts
     - 2
     - 0
     - 200
     - -
     - -
     - -
   * - repeated
     - 65,000 counts
     - 0
     - 200
     - 0
     - 1.121
     - 0.630
     - 0.00402
   * - repeated
     - 65,000 counts
     - 0.0625
     - 200
     - 0
     - 1.143
     - 0.722
     - 0.00398
   * - repeated
     - 65,000 counts
     - 0.25
     - 200
     - 0
     - 1.526
     - 0.809
     - 0.00328
   * - repeated
     - 65,000 counts
     - 1
     - 200
     - 0
     - 1.475
     - 0.809
     - 0.00398
   * - repeated
     - 65,000 counts
     - 2
     - 200
     - 0
     - 1.072
     - 0.872
     - 0.00403
   * - shuffled
     - 4 counts
     - 0
     - 200
     - 0
     - 0.934
     - 0.724
     - 0.00436
   * - shuffled
     - 4 counts
     - 0.0625
     - 200
     - 0
     - 0.998
     - 0.638
     - 0.00364
   * - shuffled
     - 4 counts
     - 0.25
     - 200
     - 0
     - 1.034
     - 0.624
     - 0.00399
   * - shuffled
     - 4 counts
     - 1
     - 62
     - 138
     - 1.000
     - 1.056
     - 0.00376
   * - shuffled
     - 4 counts
     - 2
     - 2
     - 198
     - 0.000
     - 0.000
     - 0.00376
   * - shuffled
     - 65,000 counts
     - 0
     - 200
     - 0
     - 0.867
     - 0.598
     - 0.00252
   * - shuffled
     - 65,000 counts
     - 0.0625
     - 200
     - 0
     - 1.029
     - 0.680
     - 0.00318
   * - shuffled
     - 65,000 counts
     - 0.25
     - 200
     - 0
     - 1.027
     - 0.617
     - 0.00411
   * - shuffled
     - 65,000 counts
     - 1
     - 200
     - 0
     - 1.059
     - 0.690
     - 0.00353
   * - shuffled
     - 65,000 counts
     - 2
     - 200
     - 0
     - 1.106
     - 0.897
     - 0.00349

The stated bound is 2 LSB of intercept, 1.5 LSB of slope and 1/128 of the
quality, and the script fails (exit 1) above it in either table. The figures
include the half LSB of the output rounding. The bound covers only the fits
measured here, 16 samples one a frame at the two signals and the rates of
the tables, with the first sample weighted or not, in time order or
shuffled, and with the first weighted time repeated up to 8 times. It does
not hold for others, such as a rising signal whose later samples weigh far
more than its first weighted one, fits with repeats of later times (more than
16 weighted samples), and fits whose first two weighted times lie within a
few raster steps of each other. With ``--fixed-p-exponent`` the covariance is kept in plain
fixed point, and the script fails with errors of tens of thousands of LSB.

Verification
~~~~~~~~~~~~

``tests/lane/run.sh`` builds the lane testbench with Verilator at 512, 256
and 1,024 contacts and runs the vectors in ``tests/cases/lane/``, which
``python3 model/lane.py --cases tests/cases/lane`` writes from the model. Each
case runs with ``fit_ready`` low in 20% and in 70% of cycles. The testbench
sends only while its twice-registered copy of ``slot_ready`` is high, checks
every record bit for bit and in order, checks that ``fit_valid`` never rises
unless ``fit_ready`` was high two cycles before, reads ``DROPPED`` and
``FITS`` against the model, and checks that no contact issues again within
21 cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - ``fits``
     - 48 contacts with interleaved pulse frames, then 4 contacts whose
       samples always meet an earlier one in flight
   * - ``aligned``
     - 64 contacts pulsed in one frame, so index-15 samples arrive together
       and stall on credits
   * - ``random``
     - random indices, times, values and variances on 6 contacts, with
       drops, restarts, saturation, two ``CONTROL`` clears and a reset
   * - ``banks256``, ``banks1024``
     - fits spread over every bank at the smallest and largest lane size
   * - ``underflow``
     - one fit of 4,902 samples at variance exponent 31 and elapsed times
       of 256 and 3,839, whose determinant exponent reaches 0 after 3,901
       samples, so the last samples pass through the underflow clamp
   * - ``clamped_first``
     - 40 contacts over four pulse periods whose fits start with 0 to 15
       clamped samples, followed by up to three weighted samples at one time
       or a few steps apart, with ``fit_ready`` held low until the lane waits
       for a result credit, and a ``CONTROL`` clear before the last period
   * - ``repeated_first``
     - fits whose first weighted time is sent 2 to 8 times (some 17, 24 or
       31 times), with equal or different values and some copies after
       later samples, among them a first weighted sample sent six times after
       a clamped index 0, beside fits that start weighted
   * - ``out_of_order``
     - fits whose weighted samples arrive out of time order after a clamped
       index 0 (the first weighted sample later than others, scripted and
       random shuffles, missing and doubled frames, the latest sample
       first), and the same orders with a weighted index 0

Implementation estimate
~~~~~~~~~~~~~~~~~~~~~~~

The flow's synthesis of the lane (``build/cda_lane/1_synth.v``, run r39)
gives 51,952 cells, of which 8,090 are flops and 42 are clock gates, plus the
8 macros, and 6,985 um2 of standard-cell area. At global route in r39, after
its timing repair, the worst setup path ends at the covariance sums of
stage 9, at -21.6 ps at SS, and hold at FF misses by 0.6 ps. The macro
timing is typical-only, so every path through a macro is an estimate.
