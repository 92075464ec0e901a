Conditioner
-----------

The conditioner (``cda_conditioner``) turns every 48-bit sample slot into the
log-domain record that a lane fits. It runs four slot pipelines in lockstep
under one ``sample_valid``/``sample_ready``, and each slot reads its contact's
entry from its own table. Each slot feeds its lane through a 16-entry output
FIFO, so a short lane stall does not stop the stream. The formats at its ports
are those of the interface specification (sections Slot format, Contact table
entry and Partition ports). The bit-accurate reference is
``model/conditioner.py``. Its ``condition()`` function gives one slot's
output, and its ``Conditioner`` class holds the tables.

Pipeline
~~~~~~~~

A beat lands on the input flops, waits in a five-entry input FIFO, and issues
to the table read when every slot has a free output credit and no register
access holds the table port. From issue on, the pipeline has a fixed latency
and never stalls. Cycles are counted from the cycle in which
``sample_valid`` is high at the port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - landing
     - ``sample_valid`` and ``sample_data`` registered
   * - 2
     - 0, issue
     - head of the input FIFO, credit check, table address and chip enable
   * - 3
     - 1, table read
     - ``fakeram_256x64`` output, half select on ``contact[0]``
   * - 4
     - 2
     - signal = intensity - baseline, clamp, time ``d``
   * - 5
     - 3
     - leading one, normalize, log2 segment lookup
   * - 6
     - 4
     - log2 slope times remainder
   * - 7
     - 5
     - log2 interpolation and rounding
   * - 8
     - 6
     - ``logval``, variance exponent, exp2 segment lookup
   * - 9
     - 7
     - exp2 slope times remainder
   * - 10
     - 8
     - mantissa rounding and saturation, clamp
   * - 11
     - 9
     - written into the slot FIFO
   * - 13
     - output
     - ``slotN_valid`` and the slot fields, from flops

A beat whose lane is ready leaves 13 cycles after it arrives, which the unit
testbench measures. The lane's ``index`` and ``time[11:8]`` come from the same
flops. The ``contact`` field is passed through in all 10 bits, including the
upper bits that the lane ignores at 256 and 512 contacts.

Arithmetic
~~~~~~~~~~

Log2 is taken of the signal (16 bits) and of the beam current (10 bits) by the
same unit. A leading-one detector gives the integer part ``p`` and a 15-bit
normalized fraction. Its upper 5 bits select one of 32 segments of
``log2(1 + f)``, and its lower 10 bits interpolate linearly between the
segment's base and the next one. Bases are stored with 14 fraction bits.
The result is rounded to 10 fraction bits with a constant of 9/16 of an
output unit rather than 1/2, which centres the chord error of the
interpolation. A zero current gives the same result as one, so it needs no
special case.

The variance ``v = 1/(ln(2)^2 * signal)`` is computed as
``2^(1.0575 - L)``, where ``L`` is the rounded log2 of the signal. The offset
is stored as 59/1024 above 1. The exponent ``E`` is the integer part and
needs no saturation, because ``L`` is at most 16.0 and so ``E`` is at most
16. The mantissa ``M`` comes from a 32-segment table of ``256 * (2^g - 1)``
with 4 fraction bits, interpolated on the 5 lower bits of ``g``, and is
limited to 255. A clamped sample gets ``var`` = ``0x0FF`` (``E`` = 0,
``M`` = 255), the largest code. Its ``logval`` is ``-log2(current)``.

``logval`` ranges from -10.0 to +16.0, so it never reaches the limits of its
signed 16-bit format and the saturation that the model applies is never
active. The RTL has no saturation logic for it.

The errors below are measured by ``model/conditioner.py --report`` against
``math.log2`` and the exact variance.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Table
     - Worst error
     - Inputs
   * - log2 of the signal
     - 32 segments, 14 fraction bits
     - 6.02e-4 (0.62 LSB of 2^-10)
     - every signal from 1 to 65,535
   * - ``logval``
     - two log2 lookups
     - 1.11e-3 (1.13 LSB)
     - every current from 1 to 1,023, signals 1 to 65,535 in steps of 97
   * - ``var``
     - 32 segments, 4 fraction bits
     - 2.4e-3 relative
     - every signal from 1 to 65,535

Table access
~~~~~~~~~~~~

Each slot has ``max(1, CONTACTS_PER_LANE / 512)`` ``fakeram_256x64`` macros
behind ``cda_table_ram``. Contact ``c`` is word ``c >> 1`` and half ``c & 1``
of its slot's table, and at 1,024 contacts bit 9 selects the macro. Only the
low ``log2(CONTACTS_PER_LANE)`` bits of the contact are used, both in a
sample and in a ``TABLE`` address. At 512 contacts a ``TABLE`` address with
bit 9 set therefore reaches the entry of the contact with bit 9 clear, and at
256 contacts bits 9 and 8 are ignored in the same way. The macro's output
is registered on the rising clock edge (its Liberty gives a ``rising_edge``
arc of 218 ps), and its clock is gated on its chip enable.

A register access owns the table port for one cycle (read) or two cycles
(write), counted from the cycle after ``cfg_req``. Cycles are counted from the
cycle in which ``cfg_req`` is high at the port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``TABLE`` read
     - ``TABLE`` write
     - Other address
   * - 1
     - word read, beat held
     - word read, beat held
     - decoded
   * - 2
     - half selected into ``cfg_rdata``, beat may issue
     - word written with the new half, beat held
     - ``cfg_ack``
   * - 3
     - ``cfg_ack``
     - ``cfg_ack``
     -

A beat that issues in cycle 3 or later reads the new entry. A beat that issued
before cycle 1 keeps the old one, even though it may still be in the
pipeline. ``COND_STATUS`` is sampled in cycle 1. Its bit 0 is high when the
landing flop and the input FIFO are both empty. Bit 1 is high when, in
addition, every slot has all its output credits back and its output flops
are empty, so no beat is in the table read, the pipeline, a slot FIFO or the
output flops, and every beat that the conditioner took has been passed to
the lanes. ``cfg_rdata`` is 0 after a write and for every address other than
``TABLE`` and ``COND_STATUS``.

FIFO depths
~~~~~~~~~~~

The input FIFO holds 5 beats. ``sample_ready`` is a flop, and the sender
registers it again before it raises ``sample_valid``. So when ``sample_ready``
is raised, the FIFO must have room for four more beats: the landing flop,
the sender's two beats in flight and the one that this ``sample_ready``
allows. ``sample_ready`` is therefore high only while at most one beat is
queued, which still lets a beat through every cycle. With a threshold one
beat higher, the ``stream`` case loses beats.

Each slot FIFO holds 16 outputs and is guarded by credits. A credit is taken
when a beat issues and returned when its output leaves for the lane. At full
rate, 11 beats are between issue and the lane, so 5 credits are spare and a
lane stall of up to about five cycles is absorbed before the issue stops. The
slot FIFOs hold about 3,300 of the partition's 7,200 flops, so their depth is
the first thing to trade if area is short. The lane protocol is kept as in
the interface specification: a slot sends only while its registered copy of
``slotN_ready`` is high.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

Every data register is on a ``cda_clock_gate`` enabled by the valid of the
beat that it takes. Each FIFO entry has its own gate enabled by its write,
and each table macro has its own gate enabled by its chip enable. At 512
contacts the partition has 151 clock gates. The stage valids, pointers,
credits and handshake flops are on the free clock with a synchronous reset.
No gated flop has a reset, so none needs ``enable | reset``.

``rst_n`` is registered once inside the partition and resets synchronously.
One cycle of reset clears every valid, pointer, credit and pending access.
While reset is asserted, ``sample_ready``, every ``slotN_valid`` and
``cfg_ack`` are low, and a ``cfg_req`` is dropped. A write caught half-done is
not completed. The tables are not reset, and they keep their contents through
a reset.

Synthesis
~~~~~~~~~

``tests/conditioner/synth.sh`` synthesizes the partition with Yosys
(``read_slang``, ``synth -flatten -booth``, ABC on the SS LVT libraries) and
times the netlist in OpenSTA at 941 ps with 28 ps of uncertainty and ideal
clocks. It runs without wire load, scan or clock tree, so its results are
estimates.

.. list-table::
   :header-rows: 1

   * - ``CONTACTS_PER_LANE``
     - Cells
     - Flops
     - Clock gates
     - Macros
   * - 256
     - 24,524
     - 7,236
     - 151
     - 4
   * - 512
     - 24,559
     - 7,237
     - 151
     - 4
   * - 1,024
     - 25,174
     - 7,242
     - 155
     - 8

With ABC aimed at 941 ps, the worst slack is 98 ps at 512 contacts (63 ps
at 256, 89 ps at 1,024), because ABC recovers area up to its target. With
ABC aimed at 650 ps (``ABC_DELAY=650``), the worst slack at 512 contacts is
142 ps. The slowest stage is then the log2 slope-times-remainder multiply of
the signal. The same multiply for the current leaves about 30 ps more, and
every other stage more than 200 ps. In earlier
versions, the log2 multiply and its addition in one stage needed 1,060 ps, and
the exp2 multiply, its addition and the FIFO write in one stage needed 920 ps.
That is why the lookup, multiply and addition each have their own stage.

Verification
~~~~~~~~~~~~

``tests/conditioner/run.sh`` regenerates the vectors with
``model/conditioner.py --cases`` and fails if they differ from
``tests/cases/conditioner``. It then builds the testbench with Verilator at
256, 512 and 1,024 contacts and with Icarus (four-state) at 512, and runs
these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``stream``
     - Every slot output, bit for bit, with random sender gaps and lane
       stalls. Table reads while the stream runs, and writes to entries
       whose word partner is streaming, each followed by a read of both
       halves. Reads of unmapped addresses and of ``COND_STATUS``.
   * - ``ordered``
     - A write to a streamed entry while every lane is stalled and beats
       wait at the table read. Beats from (fewest outputs delivered + 16) on
       must see the new entry, and earlier beats the old one.
       ``COND_STATUS`` must read 0 while beats wait.
   * - ``full_rate``
     - No gaps and no stalls: 300 beats must be taken in 300 cycles.
   * - ``contacts_256``, ``contacts_1024``
     - The same checks at the other table sizes, with the ignored contact
       bits set at random.
   * - ``bad_expect``
     - One corrupted expected value. The testbench must fail it.

The testbench also fails when a slot sends while its registered ``ready`` was
low, or when ``cfg_ack`` is missing or longer than one cycle.

The unit tests do not cover a reset in mid-traffic, scan, gate-level
simulation or timing after placement.
