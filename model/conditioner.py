"""Conditioner reference model"""

import argparse
import math
import os
import random

SLOTS = 4

# Log2 interpolation table
LOG2_TABLE_BITS = 14
LOG2_ROUND = 9
LOG2_BASE = [round(math.log2(1 + i / 32) * (1 << LOG2_TABLE_BITS)) for i in range(33)]
LOG2_SLOPE = [LOG2_BASE[i + 1] - LOG2_BASE[i] for i in range(32)]

# Exp2 interpolation table for the variance mantissa
EXP2_TABLE_BITS = 4
EXP2_BASE = [round(256 * (2 ** (i / 32) - 1) * (1 << EXP2_TABLE_BITS)) for i in range(33)]
EXP2_SLOPE = [EXP2_BASE[i + 1] - EXP2_BASE[i] for i in range(32)]

# The round(1024 * (log2(1 / ln(2)^2) - 1)) offset between log2(signal) and the exponent
VARIANCE_OFFSET = round(1024 * (math.log2(1 / math.log(2) ** 2) - 1))
CLAMPED_VARIANCE = 0x0FF


def log2_fixed(value):
    """Return log2(value) with 10 fraction bits, value 0 being taken as 1."""
    if value <= 0:
        return 0
    position = value.bit_length() - 1
    fraction = (value << (15 - position)) & 0x7FFF
    index = fraction >> 10
    remainder = fraction & 0x3FF
    total = LOG2_SLOPE[index] * remainder + ((LOG2_BASE[index] + LOG2_ROUND) << 10)
    return (position << 10) + (total >> 14)


def variance_fixed(log_signal):
    """Return the 13-bit variance code of 1/(ln(2)^2 * signal) from log2(signal)."""
    offset = VARIANCE_OFFSET - log_signal
    exponent = min(-(offset >> 10), 31)
    fraction = offset & 0x3FF
    index = fraction >> 5
    remainder = fraction & 0x1F
    mantissa = (EXP2_BASE[index] * 32 + EXP2_SLOPE[index] * remainder + 256) >> 9
    mantissa = min(mantissa, 255)
    return (exponent << 8) | mantissa


def variance_value(code):
    """Return the real number that a variance code stands for."""
    return (1 + (code & 0xFF) / 256) * 2.0 ** (1 - (code >> 8))


def saturate16(value):
    return max(-32768, min(32767, value))


def condition(slot_word: int, entry: int) -> dict:
    contact = slot_word & 0x3FF
    frame = (slot_word >> 10) & 0xF
    raster = (slot_word >> 14) & 0xFF
    current = (slot_word >> 22) & 0x3FF
    intensity = (slot_word >> 32) & 0xFFFF
    baseline = entry & 0xFFFF
    pulse_frame = (entry >> 16) & 0xF
    pulse_time = (entry >> 20) & 0xFF

    # Clamp signal at the baseline
    signal = intensity - baseline
    noweight = 1 if signal <= 0 else 0
    if noweight:
        signal = 1

    # Time since the pulse
    time = (((frame << 8) | raster) - ((pulse_frame << 8) | pulse_time)) & 0xFFF

    # Log domain
    log_signal = log2_fixed(signal)
    log_current = log2_fixed(current if current else 1)
    logval = saturate16(log_signal - log_current)
    var = CLAMPED_VARIANCE if noweight else variance_fixed(log_signal)

    return {
        "contact": contact,
        "index": time >> 8,
        "time": time,
        "logval": logval,
        "var": var,
        "noweight": noweight,
    }


def pack_output(result):
    """Pack one slot output as contact, index, time, logval, var, noweight (56 bits)."""
    word = result["contact"]
    word = (word << 4) | result["index"]
    word = (word << 12) | result["time"]
    word = (word << 16) | (result["logval"] & 0xFFFF)
    word = (word << 13) | result["var"]
    word = (word << 1) | result["noweight"]
    return word


class Conditioner:
    def __init__(self, contacts_per_lane=512):
        if contacts_per_lane not in (256, 512, 1024):
            raise ValueError("contacts_per_lane must be 256, 512 or 1024")
        self.contacts_per_lane = contacts_per_lane
        self.tables_per_slot = max(1, contacts_per_lane // 512)
        self.words = [[0] * (contacts_per_lane // 2) for _ in range(SLOTS)]

    def _locate(self, contact):
        masked = contact & (self.contacts_per_lane - 1)
        return masked >> 1, masked & 1

    def write_entry(self, slot, contact, value32):
        word, half = self._locate(contact)
        old = self.words[slot][word]
        shift = 32 * half
        keep = 0xFFFFFFFF << (32 - shift)
        self.words[slot][word] = (old & keep) | ((value32 & 0xFFFFFFFF) << shift)

    def read_entry(self, slot, contact) -> int:
        word, half = self._locate(contact)
        return (self.words[slot][word] >> (32 * half)) & 0xFFFFFFFF

    def process_beat(self, beat192: int) -> list:
        results = []
        for slot in range(SLOTS):
            slot_word = (beat192 >> (48 * slot)) & ((1 << 48) - 1)
            entry = self.read_entry(slot, slot_word & 0x3FF)
            results.append(condition(slot_word, entry))
        return results


# Error report

def error_report():
    worst_log = 0.0
    for value in range(1, 65536):
        worst_log = max(worst_log, abs(log2_fixed(value) / 1024 - math.log2(value)))
    worst_variance = 0.0
    for value in range(1, 65536):
        exact = 1 / (math.log(2) ** 2 * value)
        worst_variance = max(worst_variance, abs(variance_value(variance_fixed(log2_fixed(value))) / exact - 1))
    worst_logval = 0.0
    for current in range(1, 1024):
        for signal in range(1, 65536, 97):
            got = (log2_fixed(signal) - log2_fixed(current)) / 1024
            worst_logval = max(worst_logval, abs(got - math.log2(signal / current)))
    print(f"log2 table {len(LOG2_SLOPE)} segments of {LOG2_TABLE_BITS} fraction bits")
    print(f"log2 worst error {worst_log:.3e} ({worst_log * 1024:.3f} LSB of 2^-10), signal 1 to 65535")
    print(f"logval worst error {worst_logval:.3e} ({worst_logval * 1024:.3f} LSB), sampled grid")
    print(f"exp2 table {len(EXP2_SLOPE)} segments of {EXP2_TABLE_BITS} fraction bits")
    print(f"variance worst relative error {worst_variance:.3e}, signal 1 to 65535")


def print_tables():
    print("LOG2_BASE ", ", ".join(str(v) for v in LOG2_BASE[:32]))
    print("LOG2_SLOPE", ", ".join(str(v) for v in LOG2_SLOPE))
    print("EXP2_BASE ", ", ".join(str(v) for v in EXP2_BASE[:32]))
    print("EXP2_SLOPE", ", ".join(str(v) for v in EXP2_SLOPE))
    print("VARIANCE_OFFSET", VARIANCE_OFFSET)


# Testbench vectors

OP_SETUP_WRITE = 1
OP_WRITE = 2
OP_READ = 3
OP_ORDERED_WRITE = 4
OP_DRAIN_STATUS = 5
AFTER_ALL = 0xFFFF
COND_STATUS = 0x3000


def table_address(slot, contact):
    return 0x1000 | (slot << 10) | contact


def random_entry(rng):
    baseline = rng.choice([0, rng.randrange(0, 200), rng.randrange(0, 65536), 65535])
    return (rng.randrange(16) << 28) | (rng.randrange(256) << 20) | (rng.randrange(16) << 16) | baseline


def random_slot(rng, contact, entry):
    baseline = entry & 0xFFFF
    choice = rng.randrange(10)
    if choice == 0:
        intensity = rng.randrange(0, baseline + 1)
    elif choice == 1:
        intensity = rng.choice([0, 65535, min(65535, baseline + 1), baseline])
    else:
        intensity = rng.randrange(baseline, 65536)
    current = rng.choice([0, 1, 1023, rng.randrange(1024)])
    return (intensity << 32) | (current << 22) | (rng.randrange(256) << 14) | (rng.randrange(16) << 10) | contact


class Case:
    def __init__(self, name, contacts_per_lane, seed, send_percent=80, ready_mode=1, full_rate=0):
        self.name = name
        self.model = Conditioner(contacts_per_lane)
        self.rng = random.Random(seed)
        self.seed = seed
        self.send_percent = send_percent
        self.ready_mode = ready_mode
        self.full_rate = full_rate
        self.beats = []
        self.expect = []
        self.expect_after = []
        self.ops = []

    def add_op(self, trigger, kind, address, value=0, expected=0):
        self.ops.append((trigger, kind, address, value, expected))

    def write(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        header = "// Generated by model/conditioner.py, do not edit\n"
        config = [self.model.contacts_per_lane, len(self.beats), len(self.ops),
                  self.send_percent, self.ready_mode, self.full_rate, self.seed]
        with open(os.path.join(path, "config.hex"), "w") as out:
            out.write(header)
            out.write("// contacts, beats, ops, send percent, ready mode, full rate, seed\n")
            for value in config:
                out.write(f"{value:08x}\n")
        with open(os.path.join(path, "beats.hex"), "w") as out:
            out.write(header)
            for beat in self.beats:
                out.write(f"{beat:048x}\n")
        for file_name, rows in (("expect.hex", self.expect), ("expect_after.hex", self.expect_after)):
            with open(os.path.join(path, file_name), "w") as out:
                out.write(header)
                out.write("// slot 3 to slot 0, each contact, index, time, logval, var, noweight\n")
                for row in rows:
                    word = 0
                    for result in reversed(row):
                        word = (word << 56) | pack_output(result)
                    out.write(f"{word:056x}\n")
        with open(os.path.join(path, "ops.hex"), "w") as out:
            out.write(header)
            out.write("// trigger, kind, address, value, expected\n")
            for trigger, kind, address, value, expected in sorted(self.ops, key=lambda op: op[0]):
                word = (trigger << 112) | (kind << 108) | (address << 92) | (value << 60) | (expected << 28)
                out.write(f"{word:032x}\n")


def build_stream_case(name, contacts_per_lane, seed, beat_count=600, ordered=False,
                      send_percent=80, ready_mode=1, full_rate=0, cfg_traffic=True, drain_check=False):
    case = Case(name, contacts_per_lane, seed, send_percent, ready_mode, full_rate)
    rng = case.rng
    model = case.model

    # Choose streamed contacts and their quiet word partners
    streamed = []
    quiet = []
    for slot in range(SLOTS):
        words = rng.sample(range(contacts_per_lane // 2), 24)
        slot_streamed = []
        slot_quiet = []
        for number, word in enumerate(words):
            if number < 8:
                slot_streamed += [2 * word, 2 * word + 1]
            else:
                half = rng.randrange(2)
                slot_streamed.append(2 * word + half)
                slot_quiet.append(2 * word + 1 - half)
        streamed.append(slot_streamed)
        quiet.append(slot_quiet)

    # Write every entry before the stream
    for slot in range(SLOTS):
        for contact in streamed[slot] + quiet[slot]:
            entry = random_entry(rng)
            model.write_entry(slot, contact, entry)
            case.add_op(0, OP_SETUP_WRITE, table_address(slot, contact), entry)

    # Set the ignored contact bits at random
    high_mask = 0x3FF & ~(contacts_per_lane - 1)

    def alias(contact):
        return contact | (rng.randrange(1024) & high_mask)

    # Pick the entry that the ordered write changes
    ordered_slot = rng.randrange(SLOTS)
    ordered_contact = rng.choice(streamed[ordered_slot][:16])
    ordered_trigger = beat_count // 3

    # Build the beats. Around the ordered write its slot carries only the changed contact, so every beat tells the old entry from the new.
    for number in range(beat_count):
        beat = 0
        for slot in range(SLOTS):
            contact = rng.choice(streamed[slot])
            if ordered and slot == ordered_slot and ordered_trigger - 40 <= number < ordered_trigger + 60:
                contact = ordered_contact
            slot_word = random_slot(rng, alias(contact), model.read_entry(slot, contact))
            beat |= slot_word << (48 * slot)
        case.beats.append(beat)

    # Access quiet entries and read streamed ones while the beats stream
    if cfg_traffic:
        trigger = 20
        while trigger < beat_count - 20:
            slot = rng.randrange(SLOTS)
            kind = rng.randrange(3)
            if kind == 0 and quiet[slot]:
                contact = rng.choice(quiet[slot])
                entry = random_entry(rng)
                model.write_entry(slot, contact, entry)
                case.add_op(trigger, OP_WRITE, table_address(slot, alias(contact)), entry)
                case.add_op(trigger, OP_READ, table_address(slot, contact ^ 1),
                            expected=model.read_entry(slot, contact ^ 1))
                case.add_op(trigger, OP_READ, table_address(slot, contact),
                            expected=model.read_entry(slot, contact))
            elif kind == 1:
                contact = rng.choice(streamed[slot])
                case.add_op(trigger, OP_READ, table_address(slot, alias(contact)),
                            expected=model.read_entry(slot, contact))
            else:
                address = rng.choice([0x0000, 0x0FFF, 0x2000, 0x2101, 0x3001, 0x4000, 0xFFFF])
                case.add_op(trigger, OP_READ, address, expected=0)
            trigger += rng.randrange(3, 25)

    # Expected outputs before any ordered write
    case.expect = [model.process_beat(beat) for beat in case.beats]
    case.expect_after = list(case.expect)

    # Change one streamed entry with beats held in the queue
    if ordered:
        slot = ordered_slot
        contact = ordered_contact
        entry = random_entry(rng)
        while condition(case.beats[ordered_trigger] >> (48 * slot), entry) == case.expect[ordered_trigger][slot]:
            entry = random_entry(rng)
        case.add_op(ordered_trigger, OP_ORDERED_WRITE, table_address(slot, contact), entry)
        model.write_entry(slot, contact, entry)
        case.expect_after = [model.process_beat(beat) for beat in case.beats]
        case.add_op(AFTER_ALL, OP_READ, table_address(slot, contact), expected=model.read_entry(slot, contact))
        case.add_op(AFTER_ALL, OP_READ, table_address(slot, contact ^ 1), expected=model.read_entry(slot, contact ^ 1))

    # Status with beats held for the lanes halfway through, and once the stream has drained
    if drain_check:
        case.add_op(beat_count // 2, OP_DRAIN_STATUS, COND_STATUS)
    case.add_op(AFTER_ALL, OP_READ, COND_STATUS, expected=3)
    return case


def write_cases(directory):
    cases = [
        build_stream_case("stream", 512, 1, drain_check=True),
        build_stream_case("ordered", 512, 2, beat_count=400, ordered=True, cfg_traffic=False),
        build_stream_case("full_rate", 512, 3, beat_count=300, send_percent=100, ready_mode=0,
                          full_rate=1, cfg_traffic=False),
        build_stream_case("contacts_256", 256, 4, beat_count=300, drain_check=True),
        build_stream_case("contacts_1024", 1024, 5, beat_count=300, ordered=True, drain_check=True),
    ]

    # Corrupt one expected value, which the testbench must reject
    bad = build_stream_case("bad_expect", 512, 1, drain_check=True)
    row = list(bad.expect[123])
    row[2] = dict(row[2], logval=row[2]["logval"] ^ 1)
    bad.expect[123] = row
    bad.expect_after[123] = row
    cases.append(bad)

    for case in cases:
        case.write(directory)
        print(f"wrote {case.name}: {len(case.beats)} beats, {len(case.ops)} register accesses")


def main():
    parser = argparse.ArgumentParser(description="Conditioner reference model")
    parser.add_argument("--cases", metavar="DIR", help="write testbench vectors into DIR")
    parser.add_argument("--report", action="store_true", help="measure the table errors")
    parser.add_argument("--tables", action="store_true", help="print the table values for the RTL")
    args = parser.parse_args()
    if args.report:
        error_report()
    if args.tables:
        print_tables()
    if args.cases:
        write_cases(args.cases)


if __name__ == "__main__":
    main()
