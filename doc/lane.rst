Fit lane
--------

Each lane keeps a weighted two-parameter recursive least-squares fit for
every one of its ``CONTACTS_PER_LANE`` contacts and updates it with one
sample per cycle. The fit is referred to the weighted mean time of its
samples, where the covariance of intercept and slope is diagonal. The state
holds the intercept there and its variance, the slope in information form
(the sum ``h`` below, the slope divided by its variance), the inverse of the
slope's variance (``S``) and the count. A sample reads its contact's 128-bit
state from the state memory, runs through a fixed-latency update pipeline,
and is written back 21 cycles after the read. The sample with window index
15 also produces a ``fit_data`` record. The bit-accurate reference is
``model/lane.py``, and the RTL matches it bit for bit.

Update
~~~~~~

A weighted sample has the time ``d`` (12 bits, in raster steps of 1/256
frame), the value ``y`` and the variance ``v``, and its weight is
``w = 1/v``. The state of a fit holds:

* ``t0``, the weighted mean time;
* ``a``, the weighted mean value;
* ``d1 = 1 / sum(w)``, the variance of ``a``;
* ``S = sum w (t - t0)^2``;
* ``h = sum w (t - t0)(y - a)``.

One update is::

    tau = d - t0
    r = 1 / (v + d1)
    omega = d1 r          omega_bar = v r
    S := S + r tau^2
    h := h + r tau (y - a)
    t0 := t0 + omega tau
    a := a + omega (y - a)
    d1 := v omega

``omega`` is the new sample's share of the means, and ``omega_bar`` is
``1 - omega``. While ``omega`` is 1/2 or more, the means move by the step
less ``omega_bar`` times it (``t0 := t0 + tau - omega_bar tau``, and the same
for ``a``), because a 16-bit ``omega`` close to 1 would lose the small part
that ``omega_bar`` keeps. ``h`` is formed with ``a`` from before the update.
The record is formed from the state when index 15 has been applied::

    c = h / S
    intercept = a - c t0

Index 0 sets the state to the prior: ``a = 0``, ``h = 0``, ``d1 = 2^20``
(``log2`` squared), ``S = 1`` and ``t0`` at the index-0 sample's ``d``. While
the fit has no weighted sample, the next weighted (not clamped) sample sets
``t0`` to its own ``d``. That sample is then applied at ``tau = 0``, so it
leaves ``S`` and ``h`` at the prior and places the prior at its own time.
Clamped samples ahead of it, the index-0 sample included, leave no trace in
the record. The prior ``S = 1`` holds the slope's variance at 1 (``log2``
per raster step, squared) before the fit has two weighted times.

Every weighted sample takes the same update, whatever its time against the
others. Samples may arrive in any order, and a sample earlier than ``t0``
simply has a negative ``tau``. Several samples may share one time, and two
samples may lie one raster step apart. ``t0`` and ``a`` stay the running
weighted means and ``S`` and ``h`` the sums about them, so apart from
rounding the record is the weighted least-squares fit of the samples and
the prior, in any arrival order.

A clamped sample (``noweight``) skips the update, so at index 0 it leaves
the prior.

Formats
~~~~~~~

``d1``, ``S`` and ``h`` have a wide range, so they are held as 16-bit
floats: a 16-bit mantissa with its top bit set, times a power of two. In the
state the exponent is stored in 7 bits with a bias, and a stored exponent of
0 means zero. The state packing follows ``FIELDS`` in ``model/lane.py``.

.. list-table:: State entry (128 bits, bits 63:0 in the low macro of the bank)
   :header-rows: 1

   * - Bits
     - Width
     - Field
     - Format
   * - 4:0
     - 5
     - ``fill``
     - 0 for an empty entry, otherwise the weighted sample count plus one
       (count saturates at 30)
   * - 34:5
     - 30
     - ``t0``
     - weighted mean time, unsigned, 12 integer and 18 fraction bits of
       raster steps
   * - 53:35
     - 19
     - ``a``
     - weighted mean value, signed, 13 fraction bits of ``log2``,
       saturating
   * - 69:54
     - 16
     - ``d1`` mantissa
     -
   * - 76:70
     - 7
     - ``d1`` exponent
     - ``d1 = mantissa * 2^(exponent - 70)``
   * - 92:77
     - 16
     - ``S`` mantissa
     -
   * - 99:93
     - 7
     - ``S`` exponent
     - ``S = mantissa * 2^(exponent - 40)``
   * - 115:100
     - 16
     - ``h`` mantissa
     -
   * - 122:116
     - 7
     - ``h`` exponent
     - ``|h| = mantissa * 2^(exponent - 80)``
   * - 123
     - 1
     - ``h`` sign
     - 1 for a negative ``h``, 0 when ``h`` is zero
   * - 127:124
     - 4
     - unused
     - written 0

.. list-table:: Stored floats
   :header-rows: 1

   * - Value
     - Bias
     - Units
     - Prior (mantissa, stored exponent)
     - Above the range
     - Below the range
   * - ``d1``
     - 70
     - ``log2`` squared
     - ``0x8000``, 75
     - exponent held at 127 (not reached, because ``d1`` never grows)
     - flushed to zero
   * - ``S``
     - 40
     - weight times raster steps squared
     - ``0x8000``, 25
     - saturates (mantissa ``0xFFFF``, exponent 127)
     - zero (not reached, because ``S`` never falls below the prior)
   * - ``h``
     - 80
     - weight times raster steps times ``log2``
     - zero
     - saturates with its sign
     - flushed to zero

The sweep writes all zeros, which is an empty entry.

The slot fields enter as ``y = logval / 1024``, taken with 13 fraction bits,
and ``v = (256 + M) * 2^(-7 - E)``, a float with the mantissa
``(256 + M) * 2^7``. The update rounds as follows:

* ``tau`` (18 fraction bits) and ``y - a`` (13 fraction bits) are formed
  exactly and normalized to 16-bit floats by truncation.
* A product of two floats keeps the top 16 bits of the 32-bit product,
  truncated.
* A sum of two floats (``v + d1``, ``S + r tau^2`` and
  ``h + r tau (y - a)``) aligns the smaller term to the larger with 8 guard
  bits, truncating below them, and rounds the result half up to 16 bits. A
  term 24 or more binary places below the other drops out.
* The share of a step (``omega`` or ``omega_bar`` times ``tau`` or
  ``y - a``) is taken to fixed point at 18 or 13 fraction bits, rounded half
  up in magnitude, and added or subtracted with its sign. The step itself is
  the truncated 16-bit ``tau`` or ``y - a``.
* ``t0`` is held within its 30 bits, and ``a`` saturates at 19 bits.
* ``d1 = v omega`` is the truncated product, flushed to zero below its
  range.
* ``S`` and ``h`` are stored as rounded, and saturate or flush as given in
  the table.

The record takes ``1/S`` from the reciprocal and ``c`` as the truncated
product of ``h`` and ``1/S``. ``c`` is then taken to fixed point with 23
fraction bits of ``log2`` per raster step, rounded half up in magnitude, and
saturated to 20 bits (``-2^19`` to ``2^19 - 1``), the range of the record's
slope. The product ``c t0`` takes ``t0`` rounded half up to 4 fraction bits
(16 bits, held at ``0xFFFF``) and is formed as two 16x16 products, of the
top 16 and the low 4 bits of ``|c|``. The record rounds half up:

.. list-table:: Record fields from the state
   :header-rows: 1

   * - Field
     - Value
   * - ``intercept``
     - ``(a * 2^14 - c * t + 2^16) >> 17`` with ``t`` the rounded ``t0``,
       saturated to 16 bits
   * - ``slope``
     - ``(c + 8) >> 4``, saturated to 16 bits (``log2`` per frame with 11
       fraction bits)
   * - ``count``
     - weighted samples of the fit
   * - ``quality``
     - ``2^16 / S`` (the slope variance per frame squared) in the variance
       format, ``E`` from the exponent of ``1/S`` and ``M`` from bits 14:7 of
       its mantissa, truncated; at or above 4 it reads ``E = 0, M = 255``,
       below ``2^-30`` it reads ``E = 31, M = 0``

A fit whose every sample was clamped reports intercept 0, slope 0, count 0 and
the prior's quality, ``E = 0, M = 255``.

Reciprocal
~~~~~~~~~~

Two reciprocals are formed by the same circuit: ``r = 1 / (v + d1)`` in the
update, and ``1/S`` for the record. The denominator's mantissa ``D`` lies in
``[2^15, 2^16)``. Bits 14:8 of ``D`` select a seed from a 128-entry table,
``x0 = round(2^24 / (257 + 2i))``, the reciprocal at the middle of each
interval. One Newton step follows: bits 31:16 of ``D * x0`` are
complemented, which gives ``2 - D x0`` one unit in the last place low, and
the result is the top 16 bits of ``x0`` times that. For every ``D`` the
relative error of the result is below ``2.1 * 2^-15``. Only ``D = 0xFFFF``
gives a product below ``2^30``, and its result is held at ``0x8000`` to keep
the mantissa normalized. The table is built by a constant function in
``cda_lane_reciprocal``.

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
     - entry decode, prior at index 0, ``t0`` of the first weighted sample,
       ``tau`` and ``y - a``, exponents of ``v`` and ``d1`` compared and the
       smaller term aligned, drop decision
   * - 3
     - normalize ``tau`` and ``y - a``, sum ``v + d1`` and round
   * - 4
     - seed lookup for ``r``, start ``tau^2`` and ``tau (y - a)``
   * - 5
     - start ``D x0`` for ``r``, finish ``tau^2`` and ``tau (y - a)``
   * - 6
     - finish ``D x0``, normalize ``tau^2`` and ``tau (y - a)``
   * - 7 to 8
     - ``x0 (2 - D x0)`` for ``r``
   * - 9
     - normalize ``r``, start ``d1 r``, ``v r``, ``r tau^2`` and
       ``r tau (y - a)``
   * - 10
     - finish the four products
   * - 11
     - choose ``omega`` or ``omega_bar``, order the terms of ``S`` and ``h``
   * - 12
     - sum and round ``S``, sum ``h``, start the share of the steps and
       ``v omega``
   * - 13
     - ``S`` to its stored range, round ``h``, seed lookup for ``1/S``,
       finish the share of the steps and ``v omega``
   * - 14
     - ``h`` to its stored range, steps to fixed point, ``d1`` to its stored
       range, start ``D x0`` for ``1/S``
   * - 15
     - the steps of ``t0`` and ``a`` (the share, or the step less the
       share), finish ``D x0``
   * - 16
     - move ``t0`` and ``a``, start ``x0 (2 - D x0)`` for ``1/S``
   * - 17
     - limit ``t0`` and ``a``, count the sample, finish ``x0 (2 - D x0)``
   * - 18
     - normalize ``1/S``, quality, start ``h / S``
   * - 19
     - finish ``h / S``
   * - 20
     - ``c`` to fixed point with saturation, entry assembly
   * - 21
     - state write, start ``c t0``
   * - 22
     - finish ``c t0``
   * - 23
     - intercept and slope rounding and saturation, push to the result
       buffer

Every multiply takes two cycles: partial products reduced to two rows in the
first, the final add in the second. The update's multiplies are 16x16, and
so are the two products of the record's ``c t0``.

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
different times. Fits on fewer times are left out. On one time the
double-precision fit is not determined. On two, the slope variance can pass
the top of the quality format, and two times a few raster steps apart can
give a slope beyond the record's range, which the lane saturates. Run::

    python3 model/lane_error.py

The script draws each table from its own generator, seeded 1, 1001 and 2001
with the default ``--seed 1``.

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
     - 0.900
     - 0.553
     - 0.00388
   * - 4 counts
     - 0.0625
     - 200
     - 0
     - 0.778
     - 0.565
     - 0.00371
   * - 4 counts
     - 0.25
     - 200
     - 0
     - 0.691
     - 0.529
     - 0.00338
   * - 4 counts
     - 1
     - 124
     - 76
     - 0.604
     - 0.660
     - 0.00376
   * - 4 counts
     - 2
     - 9
     - 191
     - 0.412
     - 0.571
     - 0.00329
   * - 65,000 counts
     - 0
     - 200
     - 0
     - 0.743
     - 0.555
     - 0.00271
   * - 65,000 counts
     - 0.0625
     - 200
     - 0
     - 0.783
     - 0.542
     - 0.00373
   * - 65,000 counts
     - 0.25
     - 200
     - 0
     - 0.968
     - 0.581
     - 0.00264
   * - 65,000 counts
     - 1
     - 200
     - 0
     - 0.910
     - 0.687
     - 0.00364
   * - 65,000 counts
     - 2
     - 200
     - 0
     - 0.951
     - 0.818
     - 0.00379

A second table starts every fit with a clamped index-0 sample. A repeated
fit sends the time of its first weighted sample 2 to 8 times, the copies
equal or drawn anew, and a shuffled fit sends indices 1 to 14 in a random
order.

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
     - 0.901
     - 0.556
     - 0.00362
   * - repeated
     - 4 counts
     - 0.0625
     - 200
     - 0
     - 0.960
     - 0.515
     - 0.00390
   * - repeated
     - 4 counts
     - 0.25
     - 200
     - 0
     - 0.832
     - 0.584
     - 0.00379
   * - repeated
     - 4 counts
     - 1
     - 51
     - 149
     - 0.706
     - 0.556
     - 0.00376
   * - repeated
     - 4 counts
     - 2
     - 0
     - 200
     - 0.000
     - 0.000
     - 0.00000
   * - repeated
     - 65,000 counts
     - 0
     - 200
     - 0
     - 0.849
     - 0.536
     - 0.00398
   * - repeated
     - 65,000 counts
     - 0.0625
     - 200
     - 0
     - 0.810
     - 0.529
     - 0.00387
   * - repeated
     - 65,000 counts
     - 0.25
     - 200
     - 0
     - 0.792
     - 0.573
     - 0.00327
   * - repeated
     - 65,000 counts
     - 1
     - 200
     - 0
     - 0.841
     - 0.678
     - 0.00368
   * - repeated
     - 65,000 counts
     - 2
     - 200
     - 0
     - 0.941
     - 0.969
     - 0.00347
   * - shuffled
     - 4 counts
     - 0
     - 200
     - 0
     - 0.781
     - 0.531
     - 0.00354
   * - shuffled
     - 4 counts
     - 0.0625
     - 200
     - 0
     - 0.766
     - 0.518
     - 0.00349
   * - shuffled
     - 4 counts
     - 0.25
     - 200
     - 0
     - 0.664
     - 0.533
     - 0.00365
   * - shuffled
     - 4 counts
     - 1
     - 62
     - 138
     - 0.593
     - 0.579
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
     - 0.746
     - 0.529
     - 0.00205
   * - shuffled
     - 65,000 counts
     - 0.0625
     - 200
     - 0
     - 0.629
     - 0.533
     - 0.00284
   * - shuffled
     - 65,000 counts
     - 0.25
     - 200
     - 0
     - 0.847
     - 0.570
     - 0.00379
   * - shuffled
     - 65,000 counts
     - 1
     - 200
     - 0
     - 1.006
     - 0.641
     - 0.00353
   * - shuffled
     - 65,000 counts
     - 2
     - 200
     - 0
     - 0.824
     - 0.900
     - 0.00349

A third table places the first two weighted samples of every fit 1 to 16
raster steps apart. With a clamped start, index 0 is clamped and the first
weighted sample to arrive is replaced by a pair at its index, in time order
in the fits sent in time order and in either order in the shuffled ones.
With a weighted start, index 0 lies up to the gap before the end of frame 0,
index 1 lies the rest of the gap into frame 1, and index 1 follows index 0.
Indices 1 to 14 arrive in time order or shuffled. Both samples of the pair
are drawn with at least one count, so that they are weighted.

.. list-table:: Largest error against double precision, first two weighted samples 1 to 16 raster steps apart (seed 2001, 200 fits per row)
   :header-rows: 1

   * - Start
     - Arrival
     - Signal
     - Rate
     - Fits compared
     - Left out
     - Intercept (LSB)
     - Slope (LSB)
     - Quality (relative)
   * - clamped
     - time order
     - 4 counts
     - 0
     - 200
     - 0
     - 0.837
     - 0.574
     - 0.00389
   * - clamped
     - time order
     - 4 counts
     - 0.0625
     - 200
     - 0
     - 0.736
     - 0.556
     - 0.00371
   * - clamped
     - time order
     - 4 counts
     - 0.25
     - 200
     - 0
     - 0.644
     - 0.563
     - 0.00378
   * - clamped
     - time order
     - 4 counts
     - 1
     - 139
     - 61
     - 0.734
     - 0.729
     - 0.00351
   * - clamped
     - time order
     - 4 counts
     - 2
     - 20
     - 180
     - 0.303
     - 0.320
     - 0.00279
   * - clamped
     - time order
     - 65,000 counts
     - 0
     - 200
     - 0
     - 0.866
     - 0.562
     - 0.00262
   * - clamped
     - time order
     - 65,000 counts
     - 0.0625
     - 200
     - 0
     - 0.982
     - 0.538
     - 0.00349
   * - clamped
     - time order
     - 65,000 counts
     - 0.25
     - 200
     - 0
     - 0.823
     - 0.576
     - 0.00373
   * - clamped
     - time order
     - 65,000 counts
     - 1
     - 200
     - 0
     - 0.862
     - 0.688
     - 0.00368
   * - clamped
     - time order
     - 65,000 counts
     - 2
     - 200
     - 0
     - 0.975
     - 0.816
     - 0.00366
   * - clamped
     - shuffled
     - 4 counts
     - 0
     - 200
     - 0
     - 0.688
     - 0.536
     - 0.00380
   * - clamped
     - shuffled
     - 4 counts
     - 0.0625
     - 200
     - 0
     - 0.726
     - 0.523
     - 0.00378
   * - clamped
     - shuffled
     - 4 counts
     - 0.25
     - 200
     - 0
     - 0.745
     - 0.540
     - 0.00376
   * - clamped
     - shuffled
     - 4 counts
     - 1
     - 139
     - 61
     - 0.579
     - 0.661
     - 0.00363
   * - clamped
     - shuffled
     - 4 counts
     - 2
     - 18
     - 182
     - 0.549
     - 0.538
     - 0.00293
   * - clamped
     - shuffled
     - 65,000 counts
     - 0
     - 200
     - 0
     - 0.671
     - 0.528
     - 0.00231
   * - clamped
     - shuffled
     - 65,000 counts
     - 0.0625
     - 200
     - 0
     - 0.641
     - 0.538
     - 0.00325
   * - clamped
     - shuffled
     - 65,000 counts
     - 0.25
     - 200
     - 0
     - 0.755
     - 0.556
     - 0.00379
   * - clamped
     - shuffled
     - 65,000 counts
     - 1
     - 200
     - 0
     - 0.698
     - 0.647
     - 0.00368
   * - clamped
     - shuffled
     - 65,000 counts
     - 2
     - 200
     - 0
     - 0.845
     - 0.791
     - 0.00344
   * - weighted
     - time order
     - 4 counts
     - 0
     - 200
     - 0
     - 0.772
     - 0.514
     - 0.00371
   * - weighted
     - time order
     - 4 counts
     - 0.0625
     - 200
     - 0
     - 0.796
     - 0.532
     - 0.00393
   * - weighted
     - time order
     - 4 counts
     - 0.25
     - 200
     - 0
     - 0.696
     - 0.549
     - 0.00382
   * - weighted
     - time order
     - 4 counts
     - 1
     - 146
     - 54
     - 0.645
     - 0.710
     - 0.00341
   * - weighted
     - time order
     - 4 counts
     - 2
     - 32
     - 168
     - 0.523
     - 0.679
     - 0.00290
   * - weighted
     - time order
     - 65,000 counts
     - 0
     - 200
     - 0
     - 0.782
     - 0.533
     - 0.00280
   * - weighted
     - time order
     - 65,000 counts
     - 0.0625
     - 200
     - 0
     - 0.771
     - 0.558
     - 0.00362
   * - weighted
     - time order
     - 65,000 counts
     - 0.25
     - 200
     - 0
     - 0.813
     - 0.553
     - 0.00245
   * - weighted
     - time order
     - 65,000 counts
     - 1
     - 200
     - 0
     - 0.850
     - 0.692
     - 0.00214
   * - weighted
     - time order
     - 65,000 counts
     - 2
     - 200
     - 0
     - 0.813
     - 0.906
     - 0.00350
   * - weighted
     - shuffled
     - 4 counts
     - 0
     - 200
     - 0
     - 0.755
     - 0.546
     - 0.00345
   * - weighted
     - shuffled
     - 4 counts
     - 0.0625
     - 200
     - 0
     - 0.767
     - 0.543
     - 0.00361
   * - weighted
     - shuffled
     - 4 counts
     - 0.25
     - 200
     - 0
     - 0.810
     - 0.556
     - 0.00373
   * - weighted
     - shuffled
     - 4 counts
     - 1
     - 141
     - 59
     - 0.703
     - 0.648
     - 0.00345
   * - weighted
     - shuffled
     - 4 counts
     - 2
     - 35
     - 165
     - 0.582
     - 0.572
     - 0.00337
   * - weighted
     - shuffled
     - 65,000 counts
     - 0
     - 200
     - 0
     - 0.764
     - 0.516
     - 0.00258
   * - weighted
     - shuffled
     - 65,000 counts
     - 0.0625
     - 200
     - 0
     - 0.728
     - 0.540
     - 0.00364
   * - weighted
     - shuffled
     - 65,000 counts
     - 0.25
     - 200
     - 0
     - 0.924
     - 0.549
     - 0.00244
   * - weighted
     - shuffled
     - 65,000 counts
     - 1
     - 200
     - 0
     - 0.927
     - 0.677
     - 0.00226
   * - weighted
     - shuffled
     - 65,000 counts
     - 2
     - 200
     - 0
     - 0.820
     - 0.882
     - 0.00380

The stated bound is 2 LSB of intercept, 1.5 LSB of slope and 1/128 of the
quality, and the script fails (exit 1) above it in any table or on a wrong
``count``. The figures include the half LSB of the output rounding. The
bound covers only the fits measured here: 16 samples one a frame at the two
signals and the rates of the tables, with the first sample weighted or not,
in time order or shuffled, with the first weighted time repeated up to 8
times, or with the first two weighted samples 1 to 16 raster steps apart.
Other fits, such as a rising signal whose later samples weigh far more than
its first weighted one, or fits that repeat later times (more than 16
weighted samples), were not measured.

With ``--short-sums`` the model keeps only the top 8 bits of the ``S`` and
``h`` mantissas, and the script fails in all three tables. The worst errors
are 31.572 LSB of intercept, 74.145 LSB of slope and 0.04690 of quality in
time order, 67.586, 83.089 and 0.04576 for repeated and shuffled fits, and
49.297, 65.644 and 0.04804 for close first samples.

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
     - one fit of 4,902 samples at variance exponent 31, which the
       conditioner never sends, at elapsed times of 256 and 3,839 in turn.
       Its ``d1`` falls lowest and its ``S`` grows largest of all the cases,
       but no stored value flushes or saturates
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
   * - ``close_first``
     - six scripted fits at current 1 whose first two weighted samples lie
       1 to 12 raster steps apart (among them the fits of review case D4),
       then three pulse periods of 48, 48 and 4 contacts whose first two
       weighted samples lie 1 to 16 raster steps apart. Such a fit starts
       either with a weighted index 0 late in frame 0 and index 1 early in
       frame 1, or with a clamped index 0, clamped samples up to the pair's
       index and the pair at that index, in time order or, in shuffled fits,
       in either order. The pair arrives
       ahead of the other weighted samples, and the other indices up to 14
       arrive in time order or shuffled. The generator stops unless every
       fit has the right ``count`` and every fit on three or more weighted
       times lies within the error bound of a double-precision fit (106
       counts and 92 fits in ``python3 model/lane.py --cases
       tests/cases/lane``)

Implementation estimate
~~~~~~~~~~~~~~~~~~~~~~~

The flow's synthesis of the lane (``build/cda_lane/1_synth.v``, run r40)
gives 41,011 cells, of which 6,694 are flops and 42 are clock gates, plus the
8 macros, and 5,524 um2 of standard-cell area. At global route in r40, after
its timing repair, the worst setup path runs from ``slot_logval[0]`` to the
input register ``u_input.arrival[14]``, at -3.4 ps at SS, and hold at FF
misses by 6.9 ps on other input-port paths. The macro timing is
typical-only, so every path through a macro is an estimate.
