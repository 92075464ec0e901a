"""Fit lane reference model"""

import argparse
import math
import os
import random

COUNT_MAX = 30
A_MIN = -(1 << 18)
A_MAX = (1 << 18) - 1
C_MIN = -(1 << 19)
C_MAX = (1 << 19) - 1
UNIT = 0x8000

# t0 is unsigned, 12 integer and 18 fraction bits of raster steps
T_FRACTION = 18
T_MAX = (1 << 30) - 1

# Exponent biases of the stored floats; a stored exponent of 0 means zero
D1_BIAS = 70
S_BIAS = 40
H_BIAS = 80
EXPONENT_MAX = 127

# Prior: d1 = 2^20 (log2 squared), S = 1 (weight times raster steps squared, 2^-20 in units of four frames)
PRIOR_D1 = (UNIT, 5)
PRIOR_S = (UNIT, -15)


def seed_table():
    # Round 2^24 / (257 + 2i), the reciprocal at the middle of each interval
    return [((1 << 25) // (257 + 2 * i) + 1) >> 1 for i in range(128)]


SEED = seed_table()


def normalize(value, width):
    leading_zeros = width - value.bit_length()
    mantissa = ((value << leading_zeros) >> (width - 16)) & 0xFFFF
    return mantissa, leading_zeros


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# Floats are (mantissa, exponent) with a 16-bit mantissa in [2^15, 2^16) and the value mantissa * 2^exponent, or a
# mantissa of 0 for zero. Signed floats carry a sign bit in front.

def to_float(magnitude, width, fraction):
    # A non-negative fixed-point value of `width` bits, truncated to 16 bits
    if magnitude == 0:
        return 0, 0
    mantissa, zeros = normalize(magnitude, width)
    return mantissa, width - 16 - zeros - fraction


def multiply(x, y):
    # 16x16 product, truncated to 16 bits
    if x[0] == 0 or y[0] == 0:
        return 0, 0
    product = x[0] * y[0]
    if product >> 31:
        return product >> 16, x[1] + y[1] + 16
    return (product >> 15) & 0xFFFF, x[1] + y[1] + 15


def round_float(value, exponent):
    # A non-negative integer times 2^exponent, rounded half up to 16 bits
    if value == 0:
        return 0, 0
    top = value.bit_length()
    if top <= 16:
        return value << (16 - top), exponent - (16 - top)
    shift = top - 16
    mantissa = (value + (1 << (shift - 1))) >> shift
    exponent += shift
    if mantissa >> 16:
        mantissa >>= 1
        exponent += 1
    return mantissa, exponent


def add(x, y, x_negative=False, y_negative=False):
    # Sum of two signed floats, the smaller aligned to the larger with 8 guard bits (truncated), rounded half up
    if x[0] == 0:
        return y_negative, y
    if y[0] == 0:
        return x_negative, x
    if (y[1], y[0]) > (x[1], x[0]):
        x, y, x_negative, y_negative = y, x, y_negative, x_negative
    distance = x[1] - y[1]
    big = x[0] << 8
    small = (y[0] << 8) >> distance if distance < 24 else 0
    total = big - small if x_negative != y_negative else big + small
    return x_negative, round_float(total, x[1] - 8)


def to_fixed(value, fraction):
    # Signed float (negative, (mantissa, exponent)) to a fixed-point integer, rounded half up in magnitude
    negative, (mantissa, exponent) = value
    shift = exponent + fraction
    if shift >= 0:
        magnitude = mantissa << shift
    elif shift > -32:
        magnitude = (mantissa + (1 << (-shift - 1))) >> -shift
    else:
        magnitude = 0
    return -magnitude if negative else magnitude


def reciprocal(x):
    # Seed and one Newton step on the mantissa; the relative error is below 2.1 * 2^-15
    denominator, scale = x
    seed = SEED[(denominator >> 8) & 127]
    product = denominator * seed
    residual = (~product & 0xFFFFFFFF) >> 16
    product = seed * residual
    if product >> 31:
        return product >> 16, -30 - scale
    if product >> 30:
        return (product >> 15) & 0xFFFF, -31 - scale
    # Hold the mantissa normalized for the one denominator that lands just below 1/2
    return UNIT, -31 - scale


def encode(value, bias, saturate):
    # Stored 7-bit exponent: 0 for zero or below the range, the largest value at the top
    mantissa, exponent = value
    stored = exponent + bias
    if mantissa == 0 or stored < 1:
        return 0, 0
    if stored > EXPONENT_MAX:
        return (0xFFFF, EXPONENT_MAX) if saturate else (mantissa, EXPONENT_MAX)
    return mantissa, stored


def decode(mantissa, stored, bias):
    if stored == 0:
        return 0, 0
    return mantissa, stored - bias


def kept(value, bias, saturate):
    # The value as the state keeps it
    return decode(*encode(value, bias, saturate), bias)


def decode_variance(var):
    # v = (256 + m) * 2^(-7 - e), as a 16-bit mantissa
    return (256 + (var & 255)) << 7, -14 - ((var >> 8) & 31)


def prior(origin):
    return {"started": 1, "count": 0, "t0": origin << T_FRACTION, "a": 0,
            "d1": PRIOR_D1, "s": PRIOR_S, "h": (False, (0, 0))}


# State packing: (name, low bit, width); the low macro holds bits 63:0
FIELDS = (
    ("fill", 0, 5),
    ("t0", 5, 30),
    ("a", 35, 19),
    ("d1_mantissa", 54, 16),
    ("d1_exponent", 70, 7),
    ("s_mantissa", 77, 16),
    ("s_exponent", 93, 7),
    ("h_mantissa", 100, 16),
    ("h_exponent", 116, 7),
    ("h_sign", 123, 1),
)


def pack(state):
    fields = {"fill": state["count"] + 1 if state["started"] else 0, "t0": state["t0"], "a": state["a"]}
    fields["d1_mantissa"], fields["d1_exponent"] = encode(state["d1"], D1_BIAS, False)
    fields["s_mantissa"], fields["s_exponent"] = encode(state["s"], S_BIAS, True)
    h_negative, h = state["h"]
    fields["h_mantissa"], fields["h_exponent"] = encode(h, H_BIAS, True)
    fields["h_sign"] = int(h_negative) if fields["h_mantissa"] else 0
    word = 0
    for name, low, width in FIELDS:
        word |= (fields[name] & ((1 << width) - 1)) << low
    return word


def unpack(word):
    fields = {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}
    return {
        "started": 1 if fields["fill"] else 0,
        "count": max(fields["fill"] - 1, 0),
        "t0": fields["t0"],
        "a": signed(fields["a"], 19),
        "d1": decode(fields["d1_mantissa"], fields["d1_exponent"], D1_BIAS),
        "s": decode(fields["s_mantissa"], fields["s_exponent"], S_BIAS),
        "h": (bool(fields["h_sign"]), decode(fields["h_mantissa"], fields["h_exponent"], H_BIAS)),
    }


def encode_quality(r):
    # Slope variance 2^16 / S (per frame, S in raster steps), from r = 1 / S, in the variance format
    mantissa, exponent = r
    if mantissa == 0:
        return (31 << 8) | 0
    quality_exponent = -30 - exponent
    if quality_exponent < 0:
        return (0 << 8) | 255
    if quality_exponent > 31:
        return (31 << 8) | 0
    return (quality_exponent << 8) | ((mantissa >> 7) & 255)


class Lane:
    def __init__(self, contacts_per_lane=512):
        if contacts_per_lane not in (256, 512, 1024):
            raise ValueError("contacts_per_lane must be 256, 512 or 1024")
        self.contacts_per_lane = contacts_per_lane
        self.entries = [0] * contacts_per_lane
        self.dropped = 0
        self.fits = 0

    def reset(self):
        self.entries = [0] * self.contacts_per_lane
        self.dropped = 0
        self.fits = 0

    def clear(self):
        self.entries = [0] * self.contacts_per_lane

    def step(self, contact, index, time, logval, var, noweight):
        contact &= self.contacts_per_lane - 1
        index &= 15
        state = unpack(self.entries[contact])

        # Drop a sample that finds no open fit
        if index != 0 and not state["started"]:
            self.dropped = min(self.dropped + 1, 0xFFFFFFFF)
            return None

        if index == 0:
            state = prior(time)
        if not noweight:
            # The first weighted sample moves the fit's reference time to its own
            if state["count"] == 0:
                state["t0"] = time << T_FRACTION
            state = self.update(state, time, signed(logval, 16), var & 0x1FFF)

        if index != 15:
            self.entries[contact] = pack(state)
            return None

        # Close the fit
        self.entries[contact] = 0
        self.fits = (self.fits + 1) & 0xFFFFFFFF
        return self.record(contact, state)

    @staticmethod
    def update(state, d, y, var):
        # Weighted mean time t0 and value a, and the centred sums S = sum w (t - t0)^2 and h = sum w (t - t0)(y - a),
        # each sample weighted by w = 1 / v; d1 = 1 / sum w is the variance of a
        v = decode_variance(var)
        d1 = state["d1"]

        # Elapsed time from t0 (18 fraction bits) and sample minus mean (13 fraction bits), as 16-bit floats
        tau = (d << T_FRACTION) - state["t0"]
        ya = (y << 3) - state["a"]
        tau_negative = tau < 0
        ya_negative = ya < 0
        tau_float = to_float(abs(tau), 30, T_FRACTION)
        ya_float = to_float(abs(ya), 20, 13)

        # r = 1 / (v + d1); the new sample's share of the mean is omega = d1 r, and the rest omega_bar = v r
        r = reciprocal(add(v, d1)[1])
        omega = multiply(d1, r)
        omega_bar = multiply(v, r)

        # S and h grow by r tau^2 and r tau (y - a)
        s = add(state["s"], multiply(r, multiply(tau_float, tau_float)))[1]
        h_negative, h = state["h"]
        h = add(h, multiply(r, multiply(tau_float, ya_float)), h_negative, tau_negative != ya_negative)

        # The mean moves by omega times the step, or by the step less omega_bar times it when omega is 1/2 or
        # more, so that a share near 1 keeps its precision
        tau_step = to_fixed((tau_negative, tau_float), T_FRACTION)
        ya_step = to_fixed((ya_negative, ya_float), 13)
        if omega[0] == 0 or omega[1] <= -17:
            t0 = state["t0"] + to_fixed((tau_negative, multiply(omega, tau_float)), T_FRACTION)
            a = state["a"] + to_fixed((ya_negative, multiply(omega, ya_float)), 13)
        else:
            t0 = state["t0"] + tau_step - to_fixed((tau_negative, multiply(omega_bar, tau_float)), T_FRACTION)
            a = state["a"] + ya_step - to_fixed((ya_negative, multiply(omega_bar, ya_float)), 13)

        return {
            "started": 1,
            "count": min(state["count"] + 1, COUNT_MAX),
            "t0": clamp(t0, 0, T_MAX),
            "a": clamp(a, A_MIN, A_MAX),
            "d1": kept(multiply(v, omega), D1_BIAS, False),
            "s": kept(s, S_BIAS, True),
            "h": (h[0], kept(h[1], H_BIAS, True)),
        }

    @staticmethod
    def record(contact, state):
        # c = h / S in log2 per raster step
        r = reciprocal(state["s"])
        c = clamp(to_fixed((state["h"][0], multiply(state["h"][1], r)), 23), C_MIN, C_MAX)

        # Move the mean back to the pulse: intercept = a - c t0, with t0 rounded to 4 fraction bits
        shifted = (state["a"] << 14) - c * min((state["t0"] + (1 << 13)) >> 14, 0xFFFF)
        intercept = clamp((shifted + (1 << 16)) >> 17, -32768, 32767)
        slope = clamp((c + 8) >> 4, -32768, 32767)
        quality = encode_quality(r)
        return (contact
                | (intercept & 0xFFFF) << 10
                | (slope & 0xFFFF) << 26
                | state["count"] << 42
                | quality << 47)


# Test vectors for the lane testbench

def _signal_fields(rng, amplitude, rate, t, current=512):
    expected = amplitude * 2.0 ** (-rate * t)
    counts = max(0, round(expected + rng.gauss(0, expected ** 0.5)))
    return _count_fields(counts, current)


def _count_fields(counts, current=512):
    if counts <= 0:
        return round(math.log2(1 / current) * 1024) & 0xFFFF, 0x0FF, 1
    logval = round(math.log2(counts / current) * 1024) & 0xFFFF
    variance = (1 / math.log(2)) ** 2 / counts
    exponent = min(31, max(0, 1 - math.floor(math.log2(variance))))
    mantissa = min(255, max(0, math.floor((variance / 2.0 ** (1 - exponent) - 1) * 256)))
    return logval, exponent << 8 | mantissa, 0


def _stream(rng, contacts, frames, pulse, raster):
    events = []
    for frame in range(frames):
        for contact, amplitude, rate in contacts:
            index = (frame - pulse[contact]) % 16
            time = index * 256 + raster[contact]
            logval, var, noweight = _signal_fields(rng, amplitude, rate, time / 256)
            events.append(("S", contact, index, time, logval, var, noweight))
    return events


def _case_fits(rng, contacts_per_lane):
    chosen = rng.sample(range(contacts_per_lane), 52)
    contacts = [(contact, rng.choice((3, 6, 40, 2000, 65000)), rng.choice((0.0, 0.0625, 0.25, 1.0, 2.0)))
                for contact in chosen]
    pulse = {contact: contact % 16 for contact in chosen}
    raster = {contact: rng.randrange(256) for contact in chosen}
    events = _stream(rng, contacts[:48], 40, pulse, raster)

    # Four contacts only, so every sample repeats a contact still in flight
    events += _stream(rng, contacts[48:], 40, pulse, raster)
    return events


def _case_aligned(rng, contacts_per_lane):
    chosen = rng.sample(range(contacts_per_lane), 64)
    contacts = [(contact, rng.choice((6, 65000)), rng.choice((0.0625, 1.0))) for contact in chosen]
    pulse = {contact: 0 for contact in chosen}
    raster = {contact: rng.randrange(256) for contact in chosen}
    return _stream(rng, contacts, 34, pulse, raster)


def _case_random(rng, contacts_per_lane):
    contacts = rng.sample(range(contacts_per_lane), 6)
    index = {contact: rng.randrange(16) for contact in contacts}
    events = []
    for number in range(4000):
        if number in (1500, 2700):
            events.append(("C",))
        if number == 3300:
            events.append(("X",))
        contact = rng.choice(contacts)
        if rng.random() < 0.85:
            index[contact] = (index[contact] + 1) % 16
        else:
            index[contact] = rng.randrange(16)
        time = index[contact] * 256 + rng.randrange(256)
        if rng.random() < 0.1:
            time = rng.randrange(4096)
        events.append(("S", rng.randrange(1024) if rng.random() < 0.05 else contact, index[contact], time,
                       rng.randrange(65536), rng.randrange(8192), 1 if rng.random() < 0.15 else 0))
    return events


def _case_banks(rng, contacts_per_lane):
    chosen = rng.sample(range(contacts_per_lane), 40) + [0, contacts_per_lane - 1]
    contacts = [(contact, rng.choice((6, 2000, 65000)), rng.choice((0.0, 0.25, 1.0))) for contact in chosen]
    pulse = {contact: contact % 16 for contact in chosen}
    raster = {contact: rng.randrange(256) for contact in chosen}
    return _stream(rng, contacts, 34, pulse, raster)


def _case_underflow(rng, contacts_per_lane):
    # One fit of about 4,900 samples at the smallest variance and the widest time spread, which takes d1 lowest and S
    # highest of all the cases, at variance exponent 31, which the conditioner never sends (its exponent stays below 17)
    contact = rng.randrange(contacts_per_lane)
    events = [("S", contact, 0, 0, 0x4000, 0x1F00, 0)]
    for number in range(4900):
        time = 3839 if number % 2 else 256
        events.append(("S", contact, time >> 8, time, 0x4000 - (number % 7) * 16, 0x1F00, 0))
    events.append(("S", contact, 15, 3900, 0x3000, 0x1F00, 0))
    return events


def _case_clamped_first(rng, contacts_per_lane):
    # Fits whose first samples are clamped, then up to three weighted samples at the same time or a step or two
    # apart, beside fits that start weighted. The stream holds fit_ready low from the second pulse period on until
    # the lane waits for a result credit, and clears the fits between the third and the fourth.
    chosen = rng.sample(range(contacts_per_lane), 40)
    clamped_fields = (round(math.log2(1 / 512) * 1024) & 0xFFFF, 0x0FF, 1)
    events = []
    for period in range(4):
        if period == 1:
            events.append(("H",))
        if period == 3:
            events.append(("C",))
        fits = []
        for contact in chosen:
            amplitude = rng.choice((40, 2000, 65000))
            rate = rng.choice((0.0, 0.25, 1.0, 2.0))
            raster = rng.randrange(250)
            first = rng.choice((0, 1, 1, 2, 5, 9, 14, 15))
            repeats = 1 if first == 15 else rng.choice((2, 2, 3))
            samples = []
            for index in range(16):
                times = [index * 256 + raster]
                if index == first:
                    times = [index * 256 + raster + rng.choice((0, 0, 1, 2)) * step for step in range(repeats)]
                for time in times:
                    if index < first:
                        fields = clamped_fields
                    else:
                        fields = _signal_fields(rng, amplitude, rate, time / 256)
                    samples.append(("S", contact, index, time) + fields)
            fits.append(samples)
        for step in range(max(len(samples) for samples in fits)):
            events += [samples[step] for samples in fits if step < len(samples)]
    return events


def _stepped(frames, raster=0):
    # Counts halve every four frames, from 2^13 in frames 0 to 3
    return [(frame, raster, 1 << (13 - frame // 4)) for frame in frames]


# Scripted fits at current 1 on a pulse at time 0, as (frame, raster, counts), with frame 0 clamped unless noted
SCRIPTED_REPEATS = (
    # Frame 1 six times
    [(0, 0, 0)] + _stepped([1] * 6 + list(range(2, 16))),
    # The same with frame 0 weighted
    _stepped([0] + [1] * 6 + list(range(2, 16))),
    # Frame 1 clamped too, frame 4 three times at raster 50
    [(0, 0, 0), (1, 0, 0)] + _stepped([4] * 3 + list(range(5, 16)), 50),
    # The same with frame 4 twice
    [(0, 0, 0), (1, 0, 0)] + _stepped([4] * 2 + list(range(5, 16)), 50),
    # Frame 2 twice, then a steep decay
    [(0, 0, 0), (2, 0, 8192), (2, 0, 8192)] + [(frame, 0, 1 << (15 - frame)) for frame in range(3, 16)],
    # Frame 3 eight times at falling counts
    [(0, 0, 0)] + [(3, 9, 9000 - 1000 * copy) for copy in range(8)] + _stepped(range(4, 16), 9),
)

SHUFFLED = [9, 3, 12, 5, 1, 14, 7, 2, 11, 4, 13, 6, 10, 8, 15]

SCRIPTED_ORDERS = (
    # Frame 8 first
    [(0, 0, 0)] + _stepped([8, *range(1, 8), *range(9, 16)]),
    # Frames 1 to 14 shuffled
    [(0, 0, 0)] + _stepped(SHUFFLED),
    # Frame 5 at raster 128 and then at raster 0
    [(0, 0, 0), (5, 128, 4096)] + _stepped(range(5, 16)),
    # Time order
    [(0, 0, 0)] + _stepped(range(1, 16)),
    # The first three with frame 0 weighted
    _stepped([0, 8, *range(1, 8), *range(9, 16)]),
    _stepped([0] + SHUFFLED),
    _stepped([0]) + [(5, 128, 4096)] + _stepped(range(5, 16)),
)


def _scripted_events(chosen, fits):
    # Send the fits side by side, one sample of each in turn
    rows = []
    for contact, samples in zip(chosen, fits):
        rows.append([("S", contact, frame, frame * 256 + raster) + _count_fields(counts, 1)
                     for frame, raster, counts in samples])
    return _interleave(rows)


def _interleave(fits):
    events = []
    for step in range(max(len(samples) for samples in fits)):
        events += [samples[step] for samples in fits if step < len(samples)]
    return events


def _case_repeated_first(rng, contacts_per_lane):
    # Fits whose first weighted time arrives 2 to 8 times, in some fits more than 16 times, mostly after clamped
    # samples, with a quarter of the fits weighted from index 0. Some copies arrive after later samples. The last
    # period has four contacts, so that copies meet an earlier sample of their contact in flight.
    chosen = rng.sample(range(contacts_per_lane), 48)
    clamped_fields = _count_fields(0)
    events = _scripted_events(chosen, SCRIPTED_REPEATS)
    for period in range(3):
        fits = []
        for contact in chosen if period < 2 else chosen[:4]:
            amplitude = rng.choice((40, 2000, 65000))
            rate = rng.choice((0.0, 0.25, 1.0, 2.0))
            raster = rng.randrange(256)
            first = rng.choice((1, 1, 2, 3, 5, 9, 14))
            weighted_start = rng.random() < 0.25
            copies = rng.choice((2, 3, 4, 5, 6, 7, 8)) if rng.random() < 0.85 else rng.choice((17, 24, 31))
            equal = rng.random() < 0.5

            # Decay from the repeated time on, so that its copies are weighted
            def fields(index):
                return _signal_fields(rng, amplitude, rate, max(0, index - first))

            samples = []
            for index in range(16):
                time = index * 256 + raster
                if index < first:
                    samples.append(("S", contact, index, time) + (fields(index) if weighted_start else clamped_fields))
                elif index == first:
                    repeated = fields(index)
                    for _ in range(copies):
                        samples.append(("S", contact, index, time) + repeated)
                        if not equal:
                            repeated = fields(index)
                else:
                    samples.append(("S", contact, index, time) + fields(index))

            # Move one or two copies behind later samples, and keep at least one in place
            if rng.random() < 0.3 and first < 14:
                moved = min(rng.choice((1, 2)), copies - 1)
                for number in range(moved):
                    copy = samples.pop(first)
                    samples.insert(rng.randrange(first + copies - number, len(samples)), copy)
            fits.append(samples)
        events += _interleave(fits)
    return events


def _case_out_of_order(rng, contacts_per_lane):
    # Fits whose samples of indices 1 to 14 arrive shuffled, mostly after a clamped index-0 sample, so that the
    # first weighted sample is later in time than others. Some frames are missing, sent twice at other raster
    # times, or clamped. The last period has four contacts, as in repeated_first.
    chosen = rng.sample(range(contacts_per_lane), 48)
    events = _scripted_events(chosen, SCRIPTED_ORDERS)
    for period in range(3):
        fits = []
        for contact in chosen if period < 2 else chosen[:4]:
            amplitude = rng.choice((40, 2000, 65000))
            rate = rng.choice((0.0, 0.0625, 0.25, 1.0))
            raster = rng.randrange(256)
            weighted_start = rng.random() < 0.2
            middle = []
            for index in range(1, 15):
                if rng.random() < 0.1:
                    continue
                middle.append((index, raster))
                if rng.random() < 0.1:
                    middle.append((index, rng.randrange(256)))
            rng.shuffle(middle)

            # Put the latest sample first in half of the fits
            if middle and rng.random() < 0.5:
                latest = max(range(len(middle)), key=lambda position: middle[position])
                middle.insert(0, middle.pop(latest))

            opening = ("S", contact, 0, raster) + _count_fields(0)
            if weighted_start:
                opening = ("S", contact, 0, raster) + _signal_fields(rng, amplitude, rate, raster / 256)
            samples = [opening]
            for index, time_raster in middle + [(15, raster)]:
                time = index * 256 + time_raster
                if rng.random() < 0.05:
                    fields = _count_fields(0)
                else:
                    fields = _signal_fields(rng, amplitude, rate, time / 256)
                samples.append(("S", contact, index, time) + fields)
            fits.append(samples)
        events += _interleave(fits)
    return events



def _steep(frames):
    # Counts halve every frame, from 2^15 in frame 0
    return [(frame, 0, 1 << (15 - frame)) for frame in frames]


# Scripted fits whose first two weighted samples lie a few raster steps apart, on the same terms as the others
SCRIPTED_CLOSE = (
    # Frame 2 at rasters 0 and 1, then a steep decay
    [(0, 0, 0), (2, 0, 8192), (2, 1, 4096)] + _steep(range(3, 16)),
    # The second frame-2 sample at raster 4 and at raster 12
    [(0, 0, 0), (2, 0, 8192), (2, 4, 4096)] + _steep(range(3, 16)),
    [(0, 0, 0), (2, 0, 8192), (2, 12, 4096)] + _steep(range(3, 16)),
    # Raster 1 sent before raster 0
    [(0, 0, 0), (2, 1, 4096), (2, 0, 8192)] + _steep(range(3, 16)),
    # Frame 0 weighted at raster 255, frame 1 at raster 0
    [(0, 255, 32768), (1, 0, 8192)] + _steep(range(2, 16)),
    # Frame 1 at rasters 0 and 3, then counts halving every four frames
    [(0, 0, 0), (1, 0, 8192), (1, 3, 4096)] + _stepped(range(2, 16)),
)

INTERCEPT_BOUND = 2
SLOPE_BOUND = 1.5


def _weighted_fields(rng, amplitude, rate, t):
    # Draw at least one count, so that the sample is weighted
    expected = amplitude * 2.0 ** (-rate * t)
    return _count_fields(max(1, round(expected + rng.gauss(0, expected ** 0.5))))


def _double_fit(samples):
    # Weighted least-squares line in record units, or None for fewer than three weighted times
    rows = []
    for _, _, _, time, logval, var, noweight in samples:
        if not noweight:
            variance = (1 + (var & 255) / 256) * 2.0 ** (1 - (var >> 8))
            rows.append((time / 256, signed(logval, 16) / 1024, 1 / variance))
    if len({row[0] for row in rows}) < 3:
        return None
    sums = [sum(w * t ** p * y ** q for t, y, w in rows) for p, q in ((0, 0), (1, 0), (2, 0), (0, 1), (1, 1))]
    determinant = sums[0] * sums[2] - sums[1] ** 2
    intercept = (sums[2] * sums[3] - sums[1] * sums[4]) / determinant
    slope = (sums[0] * sums[4] - sums[1] * sums[3]) / determinant
    return intercept * 1024, slope * 2048


def _check_close_fits(fits, contacts_per_lane):
    # Hold every fit to the lane's error bound against double precision, and its count to its weighted samples
    misses = 0
    compared = 0
    for samples in fits:
        lane = Lane(contacts_per_lane)
        for _, contact, index, time, logval, var, noweight in samples:
            record = lane.step(contact, index, time, logval, var, noweight)
        got = (signed(record >> 10, 16), signed(record >> 26, 16), (record >> 42) & 31)
        weighted = min(sum(1 for sample in samples if not sample[6]), COUNT_MAX)
        reference = _double_fit(samples)
        if reference is None:
            reference = got[:2]
        else:
            compared += 1
        if got[2] != weighted or abs(got[0] - reference[0]) > INTERCEPT_BOUND or \
                abs(got[1] - reference[1]) > SLOPE_BOUND:
            print(f"close_first: contact {samples[0][1]:03x} fits {got[0]} / {got[1]}, count {got[2]}; double "
                  f"precision gives {reference[0]:.1f} / {reference[1]:.1f}, count {weighted}")
            misses += 1
    if misses:
        raise RuntimeError(f"close_first: {misses} of {len(fits)} fits miss the error bound")
    print(f"close_first: {len(fits)} counts right, {compared} fits on three or more weighted times within the error "
          f"bound")


def _case_close_first(rng, contacts_per_lane):
    # Fits whose first two weighted samples lie 1 to 16 raster steps apart: a weighted index 0 late in frame 0 and
    # index 1 early in frame 1, or a clamped index 0 and a pair at one index after clamped samples. The pair arrives
    # ahead of the other weighted samples, and the other indices up to 14 arrive in time order or shuffled. The last
    # period has four contacts, as in repeated_first.
    chosen = rng.sample(range(contacts_per_lane), 48)
    clamped_fields = _count_fields(0)
    scripted = [[("S", contact, frame, frame * 256 + raster) + _count_fields(counts, 1)
                 for frame, raster, counts in samples] for contact, samples in zip(chosen, SCRIPTED_CLOSE)]
    events = _interleave(scripted)
    checked = list(scripted)
    for period in range(3):
        fits = []
        for contact in chosen if period < 2 else chosen[:4]:
            amplitude = rng.choice((40, 2000, 65000))
            rate = rng.choice((0.0, 0.25, 1.0, 2.0))
            raster = rng.randrange(256)
            gap = rng.randrange(1, 17)
            shuffled = rng.random() < 0.5
            weighted_start = rng.random() < 0.4

            # Keep the pair weighted
            def sample(index, time, weighted=False):
                draw = _weighted_fields if weighted else _signal_fields
                return ("S", contact, index, time) + draw(rng, amplitude, rate, time / 256)

            if weighted_start:
                late = rng.randrange(1, gap + 1)
                pair = [sample(0, 256 - late, True), sample(1, 256 + gap - late, True)]
                middle = [[sample(index, index * 256 + raster)] for index in range(2, 15)]
                if shuffled:
                    rng.shuffle(middle)
                samples = pair + [event for group in middle for event in group]
            else:
                first = rng.choice((1, 1, 2, 3, 5, 9, 14))
                time = first * 256 + raster
                other = time + gap if raster + gap < 256 else time - gap
                pair = [sample(first, time, True), sample(first, other, True)]
                if shuffled and rng.random() < 0.5 or not shuffled and other < time:
                    pair.reverse()
                middle = [[("S", contact, index, index * 256 + raster) + clamped_fields] for index in range(1, first)]
                middle += [[sample(index, index * 256 + raster)] for index in range(first + 1, 15)]
                if shuffled:
                    rng.shuffle(middle)

                # Send the pair ahead of every other weighted sample
                position = first - 1
                if shuffled:
                    weighted = [position for position, group in enumerate(middle) if not group[0][6]]
                    position = weighted[0] if weighted else len(middle)
                middle.insert(position, pair)
                samples = [("S", contact, 0, raster) + clamped_fields] + [event for group in middle for event in group]
            fits.append(samples + [sample(15, 15 * 256 + raster)])
        events += _interleave(fits)
        checked += fits
    _check_close_fits(checked, contacts_per_lane)
    return events


CASES = (
    ("fits", 512, _case_fits),
    ("aligned", 512, _case_aligned),
    ("random", 512, _case_random),
    ("banks256", 256, _case_banks),
    ("banks1024", 1024, _case_banks),
    ("underflow", 512, _case_underflow),
    ("clamped_first", 512, _case_clamped_first),
    ("repeated_first", 512, _case_repeated_first),
    ("out_of_order", 512, _case_out_of_order),
    ("close_first", 512, _case_close_first),
)


def write_case(path, name, contacts_per_lane, events):
    lane = Lane(contacts_per_lane)
    lines = []
    records = []

    # A fit clear names a contact that the case never sends, for samples that the testbench adds around the clear
    used = {event[1] & (contacts_per_lane - 1) for event in events if event[0] == "S"}
    spare = max(set(range(contacts_per_lane)) - used)
    for event in events:
        if event[0] == "C":
            lane.clear()
            lines.append(f"C {spare:03x}")
        elif event[0] == "H":
            lines.append("H")
        elif event[0] == "X":
            lane.reset()
            lines.append(f"X {len(records):x}")
        else:
            _, contact, index, time, logval, var, noweight = event
            lines.append(f"S {contact:03x} {index:x} {time:03x} {logval:04x} {var:04x} {noweight:x}")
            record = lane.step(contact, index, time, logval, var, noweight)
            if record is not None:
                records.append(f"R {record:015x}")
    with open(path, "w") as output:
        output.write(f"# Generated by model/lane.py ({name}); do not edit\n")
        output.write(f"N {contacts_per_lane:x}\n")
        output.write("\n".join(lines + records) + "\n")
        output.write(f"E {lane.dropped:08x} {lane.fits:08x}\n")
    return len(lines), len(records), lane.dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="directory for the testbench vectors")
    args = parser.parse_args()
    os.makedirs(args.cases, exist_ok=True)
    for number, (name, contacts_per_lane, build) in enumerate(CASES):
        rng = random.Random(1000 + number)
        path = os.path.join(args.cases, f"{name}.vec")
        samples, records, dropped = write_case(path, name, contacts_per_lane, build(rng, contacts_per_lane))
        print(f"{path}: {samples} lines, {records} records, {dropped} dropped")


if __name__ == "__main__":
    main()
