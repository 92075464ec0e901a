"""Fit lane reference model"""

import argparse
import math
import os
import random

P_BIAS = 58
DET_BIAS = 102
PRIOR_P_EXPONENT = 63
PRIOR_DET_EXPONENT = 127
UNIT = 0x8000

COUNT_MAX = 30
A_MIN = -(1 << 18)
A_MAX = (1 << 18) - 1
C_MIN = -(1 << 19)
C_MAX = (1 << 19) - 1
DELTA_MAX = (1 << 20) - 1


def seed_table():
    # Round 2^24 / (257 + 2i), the reciprocal at the middle of each interval
    return [((1 << 25) // (257 + 2 * i) + 1) >> 1 for i in range(128)]


SEED = seed_table()


def normalize(value, width):
    leading_zeros = width - value.bit_length()
    mantissa = ((value << leading_zeros) >> (width - 16)) & 0xFFFF
    return mantissa, leading_zeros


def shift_right(value, amount, limit):
    if amount >= limit:
        return 0
    return value >> amount


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def prior(origin):
    return {
        "started": 1, "count": 0, "origin": origin, "a": 0, "c": 0,
        "p11": UNIT, "q12": 0, "p22": UNIT, "p_exponent": PRIOR_P_EXPONENT,
        "det": UNIT, "det_exponent": PRIOR_DET_EXPONENT,
    }


# State packing: (name, low bit, width); the low macro holds bits 63:0
FIELDS = (
    ("fill", 0, 5),
    ("origin", 5, 8),
    ("origin_high", 106, 4),
    ("a", 13, 19),
    ("c", 32, 20),
    ("p11", 52, 16),
    ("q12", 68, 16),
    ("p22", 84, 16),
    ("p_exponent", 100, 6),
    ("det", 110, 11),
    ("det_exponent", 121, 7),
)


def pack(state):
    fields = dict(state)
    fields["fill"] = state["count"] + 1 if state["started"] else 0
    fields["origin_high"] = state["origin"] >> 8
    # The determinant keeps the top 12 bits of its mantissa, the leading one implicit
    fields["det"] = state["det"] >> 4
    word = 0
    for name, low, width in FIELDS:
        word |= (fields[name] & ((1 << width) - 1)) << low
    return word


def unpack(word):
    state = {}
    for name, low, width in FIELDS:
        state[name] = (word >> low) & ((1 << width) - 1)
    state["origin"] |= state.pop("origin_high") << 8
    state["det"] <<= 4
    state["a"] = signed(state["a"], 19)
    state["c"] = signed(state["c"], 20)
    # The determinant mantissa keeps its leading one implicit, and exponent 0 means zero
    if state["det_exponent"]:
        state["det"] |= UNIT
    else:
        state["det"] = 0
    state["started"] = 1 if state["fill"] else 0
    state["count"] = max(state["fill"] - 1, 0)
    del state["fill"]
    return state


def decode_variance(var):
    exponent = (var >> 8) & 31
    mantissa = var & 255
    return 256 + mantissa, -7 - exponent


def encode_quality(p22, p_scale):
    if p22 == 0:
        return (31 << 8) | 0
    top = p22.bit_length() - 1
    exponent = 5 - top - p_scale
    mantissa = ((p22 << (15 - top)) >> 7) & 255
    if exponent < 0:
        return (0 << 8) | 255
    if exponent > 31:
        return (31 << 8) | 0
    return (exponent << 8) | mantissa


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
        word = self.entries[contact]
        state = unpack(word)

        # Drop a sample that finds no open fit
        if index != 0 and not state["started"]:
            self.dropped = min(self.dropped + 1, 0xFFFFFFFF)
            return None

        if index == 0:
            state = prior(time)
        if not noweight:
            # The fit is referred to its first weighted sample
            if state["count"] == 0:
                state["origin"] = time
            # Signed: a sample may be earlier than the fit's first weighted sample
            elapsed = time - state["origin"]
            state = self.update(state, elapsed, signed(logval, 16), var & 0x1FFF)

        if index != 15:
            self.entries[contact] = pack(state)
            return None

        # Close the fit
        self.entries[contact] = 0
        self.fits = (self.fits + 1) & 0xFFFFFFFF
        return self.record(contact, state)

    def record(self, contact, state):
        # Move the intercept from the fit's origin back to the pulse
        shifted = (state["a"] << 10) - state["c"] * state["origin"]
        intercept = clamp((shifted + (1 << 12)) >> 13, -32768, 32767)
        slope = clamp((state["c"] + 8) >> 4, -32768, 32767)
        quality = encode_quality(state["p22"], state["p_exponent"] - P_BIAS)
        return (contact
                | (intercept & 0xFFFF) << 10
                | (slope & 0xFFFF) << 26
                | state["count"] << 42
                | quality << 47)

    def pack_covariance(self, products, exponent):
        high = any(product >> 31 for product in products)
        shift = 16 if high else 15
        mantissas = [(product >> shift) & 0xFFFF for product in products]
        return mantissas, exponent + shift

    def update(self, state, d, y, var):
        a = state["a"]
        c = state["c"]
        p11 = state["p11"]
        q12 = state["q12"]
        p22 = state["p22"]
        dm = state["det"]
        p_scale = state["p_exponent"] - P_BIAS
        det_scale = state["det_exponent"] - DET_BIAS
        vm, v_scale = decode_variance(var)

        # While every weighted sample of the fit shares one time, the covariance is diagonal, P22 is the prior's
        # and P11 = det / P22 lies below the shared exponent: such a sample takes P11 from the determinant
        single = d == 0 and q12 == 0 and p22 == UNIT and state["p_exponent"] == PRIOR_P_EXPONENT

        # First products, with the sign of the elapsed time
        qd = q12 * d
        pd = p22 * d
        cd = c * d
        vp11 = vm * p11
        vq12 = vm * q12
        vp22 = vm * p22
        vdm = vm * dm
        dd = dm * d

        # Gain vector and prediction error
        u1 = (p11 << 10) - qd
        u2 = pd - (q12 << 10)
        e = (y << 13) - (a << 10) - cd
        dtt = dm * d * d

        u1n, u1_zeros = normalize(abs(u1), 28)
        # u2 takes 29 bits when the elapsed time is negative
        u2n, u2_zeros = normalize(abs(u2), 29)
        u2_zeros -= 1
        en, e_zeros = normalize(abs(e), 32)
        if single:
            # u1 = 1024 P11 / 2^p_scale with P11 = det / 2^20 and p_scale 5
            u1 = dm
            u1n = dm
            u1_zeros = 129 - state["det_exponent"]

        # Determinant terms as one block, from the magnitude of the elapsed time
        dd_wide = abs(dd) << 10
        merged = dtt | dd_wide | (dm << 20)
        top = 35
        for bit in (39, 38, 37, 36):
            if merged >> bit:
                top = bit
                break
        det_block = [dtt >> (top - 23), dd_wide >> (top - 23), (dm << 20) >> (top - 23)]
        det_block_scale = det_scale - 20 + top - 23

        # Variance times covariance as one block
        v_shift = 1 if (vp11 | vq12 | vp22) >> 24 else 0
        v_block = [vp11 >> v_shift, vq12 >> v_shift, vp22 >> v_shift]
        v_block_scale = p_scale + v_scale + v_shift

        # Covariance sums with one exponent
        if v_block_scale >= det_block_scale:
            distance = v_block_scale - det_block_scale
            sums = [v + shift_right(b, distance, 24) for v, b in zip(v_block, det_block)]
            sum_scale = v_block_scale
        else:
            distance = det_block_scale - v_block_scale
            sums = [b + shift_right(v, distance, 24) for v, b in zip(v_block, det_block)]
            sum_scale = det_block_scale
        sum_shift = 9 if (sums[0] | sums[1] | sums[2]) >> 24 else 8
        sums = [value >> sum_shift for value in sums]
        sum_scale += sum_shift

        vdet_shift = 9 if vdm >> 24 else 8
        vdet = vdm >> vdet_shift
        vdet_scale = v_scale + det_scale + vdet_shift

        # Error products
        ue1 = u1n * en
        ue2 = u2n * en

        # Denominator, exact from the wide gain vector
        s = (u1 << 10) + u2 * d
        if s < 0:
            s = 0
        sn, s_zeros = normalize(s, 41)
        s_scale = p_scale + 5 - s_zeros
        if single:
            sn = dm
            s_scale = state["det_exponent"] - 122
        vn = vm << 7
        vn_scale = v_scale - 7
        if sn == 0:
            denominator = vn
            den_scale = vn_scale
        elif s_scale >= vn_scale:
            denominator = sn + shift_right(vn, s_scale - vn_scale, 16)
            den_scale = s_scale
        else:
            denominator = vn + shift_right(sn, vn_scale - s_scale, 16)
            den_scale = vn_scale
        if denominator >> 16:
            denominator >>= 1
            den_scale += 1

        # Reciprocal, seed and one Newton step
        seed = SEED[(denominator >> 8) & 127]
        product = denominator * seed
        residual = (~product & 0xFFFFFFFF) >> 16
        product = seed * residual
        if product >> 31:
            gain = product >> 16
            gain_scale = -30 - den_scale
        elif product >> 30:
            gain = (product >> 15) & 0xFFFF
            gain_scale = -31 - den_scale
        else:
            # Hold the gain normalized for the one denominator that lands just below 1/2
            gain = UNIT
            gain_scale = -31 - den_scale

        # A weighted sample earlier than the origin becomes the fit's origin, so no sample lies before it. At the
        # sample's time the intercept after the update is y - g v e, and the covariance before it has P11 = s and
        # P12 = u2, which is never positive there, so the covariance sums are v s, v |u2| and v P22 + det
        earlier = d < 0
        if earlier:
            a = self.step_coefficient(y << 3, -1, e, (vm << 7) * en, p_scale, 9 - v_scale + p_scale, e_zeros, gain,
                                      gain_scale, A_MIN, A_MAX)
            vs, vs_shift = self.variance_product(vm, sn)
            vu, vu_shift = self.variance_product(vm, u2n)
            terms = [(vs, v_scale + s_scale + vs_shift),
                     (vu, v_scale + p_scale + 2 - u2_zeros + vu_shift),
                     (sums[2], sum_scale)]
            sum_scale = max(scale for _, scale in terms)
            sums = [shift_right(value, sum_scale - scale, 16) for value, scale in terms]
        else:
            a = self.step_coefficient(a, u1, e, ue1, p_scale, u1_zeros, e_zeros, gain, gain_scale, A_MIN, A_MAX)
        c = self.step_coefficient(c, u2, e, ue2, p_scale, u2_zeros, e_zeros, gain, gain_scale, C_MIN, C_MAX)

        # Covariance and determinant update
        products = [gain * value for value in sums]
        mantissas, exponent = self.pack_covariance(products, gain_scale + sum_scale)
        p_exponent = exponent + P_BIAS
        if p_exponent < 0:
            mantissas = [0, 0, 0]
            p_exponent = 0
        p_exponent = min(p_exponent, 63)
        if single:
            # P22 and P12 stay as they are, and P11 stays below the shared exponent's resolution
            mantissas = [0, 0, UNIT]
            p_exponent = PRIOR_P_EXPONENT

        product = gain * vdet
        det_shift = 16 if product >> 31 else 15
        dm = (product >> det_shift) & 0xFFFF
        det_exponent = gain_scale + vdet_scale + det_shift + DET_BIAS
        if det_exponent < 0:
            dm = 0
            det_exponent = 0
        det_exponent = min(det_exponent, 127)

        # Round the determinant to the 12 bits that the state keeps, carrying into its exponent
        if det_exponent:
            rounded = (dm + 8) >> 4
            if rounded >> 12:
                if det_exponent < 127:
                    rounded = 0x800
                    det_exponent += 1
                else:
                    rounded = 0xFFF
            dm = rounded << 4

        return {
            "started": 1,
            "count": min(state["count"] + 1, COUNT_MAX),
            "origin": state["origin"] + d if earlier else state["origin"],
            "a": a, "c": c,
            "p11": mantissas[0], "q12": mantissas[1], "p22": mantissas[2],
            "p_exponent": p_exponent,
            "det": dm, "det_exponent": det_exponent,
        }

    @staticmethod
    def variance_product(vm, mantissa):
        # The top 12 bits of the mantissa times the 9-bit variance mantissa
        product = vm * (mantissa >> 4)
        shift = 5 if product >> 20 else 4
        return product >> shift, shift + 4

    @staticmethod
    def step_coefficient(value, u, e, ue, p_scale, u_zeros, e_zeros, gain, gain_scale, low, high):
        if ue >> 31:
            top = ue >> 16
            top_shift = 16
        else:
            top = (ue >> 15) & 0xFFFF
            top_shift = 15
        product = top * gain
        shift = -(p_scale + 8 - u_zeros - e_zeros + top_shift + gain_scale)
        if product == 0:
            delta = 0
        elif shift <= 11:
            delta = DELTA_MAX
        else:
            delta = shift_right(product, shift, 32)
        negative = (u < 0) != (e < 0)
        return clamp(value - delta if negative else value + delta, low, high)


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
    # Drive one fit's determinant exponent below 0 with the smallest variance and the widest time spread. About 4,900
    # samples reach the clamp at variance exponent 31, which the conditioner never sends (its exponent stays below 17).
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
