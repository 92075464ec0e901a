#!/usr/bin/env python3
"""Top-level testbench cases"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.classifier import DEFAULT_THRESHOLDS, classify, record  # noqa: E402
from model.conditioner import Conditioner, condition, variance_value  # noqa: E402
from model.lane import Lane  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
OUTPUT = os.path.join(ROOT, "tests", "cases", "bench")

CONTACTS = 512
LANES = 4

# Threshold registers after the core reset: SLOPE_FAST, SLOPE_SLOW, AMP_MIN, MIN_COUNT
RESET_THRESHOLDS = (0xF000, 0xFE00, 0xEC00, 8)

# Phase flags, as tb/cda_tb.sv reads them
CORE_RESET = 1
CLEAR_FITS = 2
SET_THRESHOLDS = 4
PREFIX_ONLY = 8
KEEP_COUNTERS = 16
CHANGE_CONTACTS = 32

# Layout of info.hex: 8 header words, then each phase
PHASE_WORDS = 32
MAX_PHASES = 8

# Array sizes in the testbench
MAX_BEATS = 24640
MAX_TABLE = 4608
MAX_RECORDS = 4096
MAX_OPS = 1024
MAX_ALTERNATES = 256

OP_WRITE = 1
OP_READ = 2

# Records of one lane that the top holds with result_ready low: the lane's result buffer (8), the output and spare
# registers, and one in the lane's merger FIFO, whose fit_ready stays low from then on
RESULT_HOLD = 11

# Beats between lane 0's closing samples in the run-on phase, more than the path from the pins to the lane's issue
# holds, and beats sent after the last of them
CLOSING_SPACING = 48
RUN_ON_BEATS = 400


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def model_thresholds(values):
    """Turn the four register values into the classifier's thresholds."""
    slope_fast, slope_slow, amp_min, min_count = values
    fields = {
        "slope_fast": signed16(slope_fast),
        "slope_slow": signed16(slope_slow),
        "amp_min": signed16(amp_min),
        "min_count": min_count & 0x1F,
    }
    if isinstance(DEFAULT_THRESHOLDS, dict):
        converted = dict(DEFAULT_THRESHOLDS)
        for key in DEFAULT_THRESHOLDS:
            converted[key] = fields[key.lower()]
        return converted
    return type(DEFAULT_THRESHOLDS)(fields[name] for name in ("slope_fast", "slope_slow", "amp_min", "min_count"))


def table_address(slot, contact):
    return 0x1000 | (slot << 10) | contact


def entry_value(baseline, pulse_frame, pulse_time, spare=0):
    return (spare << 28) | (pulse_time << 20) | (pulse_frame << 16) | baseline


def slot_word(contact, frame, raster, current, intensity):
    return (intensity << 32) | (current << 22) | (raster << 14) | ((frame & 15) << 10) | contact


def window_time(frame, raster, pulse_frame, pulse_time):
    return ((((frame & 15) << 8) | raster) - ((pulse_frame << 8) | pulse_time)) & 0xFFF


class Contact:
    """Table entry and decay of one contact"""

    def __init__(self, number, raster, pulse_frame, pulse_time, baseline, amplitude, rate, current,
                 spare=0, jitter=4):
        self.number = number
        self.raster = raster
        self.pulse_frame = pulse_frame
        self.pulse_time = pulse_time
        self.baseline = baseline
        self.amplitude = amplitude
        self.rate = rate
        self.current = current
        self.spare = spare
        self.jitter = jitter
        self.shape = None
        self.script = None
        self.alias_frames = ()

    def entry(self):
        return entry_value(self.baseline, self.pulse_frame, self.pulse_time, self.spare)

    def sample(self, rng, frame):
        # Take raster, current and intensity from the script at each window index, and clamp the other frames
        if self.script is not None:
            raster, current, intensity = self.script.get(frame & 15, (self.raster, 1, self.baseline))
            return slot_word(self.number, frame, raster, current, intensity)

        time = window_time(frame, self.raster, self.pulse_frame, self.pulse_time)
        current = self.current
        if self.jitter:
            current = min(1023, max(1, current + rng.randint(-self.jitter, self.jitter)))
        if self.shape is not None:
            intensity = self.shape(rng, time >> 8, time)
        else:
            signal = self.amplitude * (max(current, 1) / max(self.current, 1)) * 2.0 ** (-self.rate * time / 256)
            noise = rng.gauss(0.0, 0.5 * math.sqrt(signal + 4.0))
            intensity = round(self.baseline + signal + noise)
        intensity = min(65535, max(0, intensity))

        # Set the contact bit above the lane's range, which the design ignores
        number = self.number | (CONTACTS if (frame & 15) in self.alias_frames else 0)
        return slot_word(number, frame, self.raster, current, intensity)


def random_contact(rng, number, raster, pulse_frame, pulse_time, kind=None):
    """Draw a contact of one of the four kinds that the classes tell apart."""
    if kind is None:
        kind = rng.choices(["floating", "resistive", "connected", "dim"], weights=[25, 40, 20, 15])[0]
    baseline = rng.randrange(100, 3000)
    current = rng.randrange(200, 1000)
    if kind == "floating":
        rate = rng.uniform(-0.05, 0.2)
        amplitude = rng.uniform(800, 40000)
    elif kind == "resistive":
        rate = rng.uniform(0.3, 1.8)
        amplitude = rng.uniform(2000, 50000)
    elif kind == "connected":
        rate = rng.uniform(2.05, 2.2)
        amplitude = rng.uniform(40000, 60000)
        baseline = rng.randrange(100, 1500)
    else:
        rate = rng.uniform(0.0, 1.0)
        amplitude = rng.uniform(2, 12)
    return Contact(number, raster, pulse_frame, pulse_time, baseline, amplitude, rate, current,
                   spare=rng.randrange(16))


class Run:
    """One testbench run: its table writes, beats, register accesses and expected records"""

    def __init__(self, name, seed, contacts=CONTACTS):
        self.name = name
        self.rng = random.Random(seed)
        self.contacts = contacts
        self.conditioner = Conditioner(contacts)
        self.lanes = [Lane(contacts) for _ in range(LANES)]
        self.thresholds = RESET_THRESHOLDS
        self.entries = {}
        self.table = []
        self.beats = []
        self.ops = []
        self.pending = []
        self.records = [[] for _ in range(LANES)]
        self.alternates = []
        self.phases = []
        self.phase = None

    # Phases

    def begin(self, flags=0, thresholds=None):
        if self.phase is not None:
            raise RuntimeError("phase already open")
        if flags & CORE_RESET:
            for lane in self.lanes:
                lane.reset()
            self.thresholds = RESET_THRESHOLDS
        if flags & (CLEAR_FITS | CHANGE_CONTACTS):
            for lane in self.lanes:
                lane.clear()
        if flags & SET_THRESHOLDS:
            self.thresholds = tuple(thresholds)
        self.phase = {
            "flags": flags,
            "table_start": len(self.table),
            "beat_start": None,
            "beat_count": 0,
            "ops_start": len(self.ops),
            "record_start": [len(records) for records in self.records],
            "dropped": [lane.dropped for lane in self.lanes],
            "fits": [lane.fits for lane in self.lanes],
            "thresholds": self.thresholds,
            "classes": [0, 0, 0, 0],
            "streamed": set(),
        }

    def end(self):
        phase = self.phase
        phase["table_count"] = phase.get("table_count", len(self.table) - phase["table_start"])
        phase["ops_count"] = len(self.ops) - phase["ops_start"]
        phase["record_count"] = [len(self.records[lane]) - phase["record_start"][lane] for lane in range(LANES)]
        phase["dropped"] = [self.lanes[lane].dropped - phase["dropped"][lane] for lane in range(LANES)]
        phase["fits"] = [self.lanes[lane].fits - phase["fits"][lane] for lane in range(LANES)]
        if phase["beat_start"] is None:
            phase["beat_start"] = len(self.beats)

        # Apply register writes that ran beside the stream
        for slot, contact, value in self.pending:
            self.conditioner.write_entry(slot, contact, value)
        self.pending = []
        self.phases.append(phase)
        self.phase = None

    # Table and register port

    def write_entry(self, slot, contact, value):
        if self.phase is None or self.phase["beat_start"] is not None:
            raise RuntimeError("table writes belong at the start of a phase")
        self.table.append((table_address(slot, contact), value))
        self.conditioner.write_entry(slot, contact, value)
        self.entries[(slot, contact & (self.contacts - 1))] = value

    def op_write_entry(self, slot, contact, value):
        """A table write beside the stream, which must not change what the stream sees."""
        key = (slot, contact & (self.contacts - 1))
        old = self.entries.get(key, 0)
        if key in self.phase["streamed"] and (old ^ value) & 0x0FFFFFFF:
            raise RuntimeError(f"{self.name}: write of streamed contact {contact} changes a used field")
        self.ops.append((OP_WRITE, table_address(slot, contact), value, 0))
        self.entries[key] = value
        self.pending.append((slot, contact, value))

    def op_read(self, address, expected):
        self.ops.append((OP_READ, address, 0, expected))

    def op_read_entry(self, slot, contact):
        self.op_read(table_address(slot, contact), self.entries.get((slot, contact & (self.contacts - 1)), 0))

    # Stream

    def _apply(self, beat):
        outputs = self.conditioner.process_beat(beat)
        for lane in range(LANES):
            self.phase["streamed"].add((lane, outputs[lane]["contact"] & (self.contacts - 1)))
            fit = self.lanes[lane].step(**outputs[lane])
            if fit is not None:
                category = classify(fit, model_thresholds(self.thresholds))
                self.records[lane].append(record(fit, lane, category))
                self.phase["classes"][category] += 1

    def send(self, beat):
        phase = self.phase
        if phase["beat_start"] is None:
            phase["beat_start"] = len(self.beats)
            phase["table_count"] = len(self.table) - phase["table_start"]
        if phase["beat_start"] + phase["beat_count"] != len(self.beats):
            raise RuntimeError("beats of a phase must be contiguous")
        self.beats.append(beat)
        phase["beat_count"] += 1
        self._apply(beat)

    # Files

    def write(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        for old in os.listdir(path):
            if old.endswith(".hex"):
                os.remove(os.path.join(path, old))
        if len(self.phases) > MAX_PHASES or len(self.beats) > MAX_BEATS or len(self.table) > MAX_TABLE:
            raise RuntimeError(f"{self.name}: too large for the testbench")
        if len(self.ops) > MAX_OPS or len(self.alternates) > MAX_ALTERNATES:
            raise RuntimeError(f"{self.name}: too many accesses or alternates")
        if max(len(records) for records in self.records) > MAX_RECORDS:
            raise RuntimeError(f"{self.name}: too many records in a lane")

        info = [len(self.phases), len(self.beats), len(self.table), len(self.ops), len(self.alternates), self.contacts,
                0, 0]
        for phase in self.phases:
            words = [phase["flags"], phase["table_start"], phase["table_count"], phase["beat_start"],
                     phase["beat_count"], phase["ops_start"], phase["ops_count"]]
            words += phase["record_start"] + phase["record_count"] + phase["dropped"] + phase["fits"]
            words += list(phase["thresholds"]) + phase["classes"]
            words += [0] * (PHASE_WORDS - len(words))
            info += words
        self._file(path, "info.hex", [f"{word:08x}" for word in info],
                   "header: phases, beats, table writes, register accesses, alternates, contacts a lane; then 32 words "
                   "a phase")
        self._file(path, "table.hex", [f"{address:04x}{value:08x}" for address, value in self.table],
                   "address (16 bits), entry (32 bits)")
        self._file(path, "beats.hex", [f"{beat:048x}" for beat in self.beats], "slot 3 to slot 0")
        self._file(path, "ops.hex",
                   [f"{kind:02x}00{address:04x}{value:08x}{expected:08x}"
                    for kind, address, value, expected in self.ops],
                   "kind (8 bits, 1 write, 2 read), 8 bits 0, address, write data, expected read data")
        for lane in range(LANES):
            self._file(path, f"lane{lane}.hex", [f"{word:016x}" for word in self.records[lane]],
                       f"records of lane {lane} in order")
        self._file(path, "alternates.hex", [f"{word:016x}" for word in self.alternates],
                   "records of lane 0 when the table write reaches the waiting beat")
        total = sum(len(records) for records in self.records)
        print(f"{self.name}: {len(self.phases)} phases, {len(self.beats)} beats, {len(self.table)} table writes, "
              f"{len(self.ops)} accesses, {total} records")

    def _file(self, path, name, lines, layout):
        if not lines:
            return
        with open(os.path.join(path, name), "w") as out:
            out.write(f"// Generated by {COMMAND}, do not edit\n")
            out.write(f"// {self.name}: {layout}\n")
            for line in lines:
                out.write(line + "\n")


# Beat building

def aligned_frame(contact, index):
    """The frame number in which a contact's sample has the given window index."""
    late = 1 if contact.pulse_time > contact.raster else 0
    return (index + contact.pulse_frame + late) & 15


def interleaved_beat(run, contacts, frame, position):
    beat = 0
    for lane in range(LANES):
        beat |= contacts[lane][position].sample(run.rng, frame) << (48 * lane)
    return beat


def stream_frames(run, contacts, first_frame, frame_count):
    """Image every contact once a frame, in order, with each lane's own list."""
    size = len(contacts[0])
    for frame in range(first_frame, first_frame + frame_count):
        for position in range(size):
            run.send(interleaved_beat(run, contacts, frame, position))


def load_contacts(run, contacts):
    for lane in range(LANES):
        for contact in contacts[lane]:
            run.write_entry(lane, contact.number, contact.entry())


def closing_beats(run, contacts):
    """One index-15 sample of every contact, highest contact number first."""
    size = len(contacts[0])
    for position in reversed(range(size)):
        beat = 0
        for lane in range(LANES):
            contact = contacts[lane][position]
            frame = (contact.pulse_frame + 15) & 15
            saved = contact.raster
            contact.raster = contact.pulse_time
            beat |= contact.sample(run.rng, frame) << (48 * lane)
            contact.raster = saved
        run.send(beat)


def spread_contacts(rng, numbers, kinds=None, late_every=0):
    """Contacts with pulse frames spread over the field and rasters spread over the frame."""
    lanes = []
    for lane in range(LANES):
        contacts = []
        for position, number in enumerate(numbers):
            raster = (position * 256) // len(numbers)
            pulse_frame = position % 16
            pulse_time = max(0, raster - rng.randrange(4))
            if late_every and position % late_every == late_every - 1:
                pulse_time = min(255, raster + 1 + rng.randrange(60))
            kind = kinds(rng, lane, position) if kinds else None
            contacts.append(random_contact(rng, number, raster, pulse_frame, pulse_time, kind))
        lanes.append(contacts)
    return lanes


# Runs

def build_workload():
    run = Run("workload", 1)
    rng = run.rng

    # Interleaved pulse frames over a full field
    contacts = []
    for lane in range(LANES):
        lane_contacts = []
        for number in range(CONTACTS):
            raster = number >> 1
            pulse_time = max(0, raster - number % 5)
            if number % 13 == 7:
                pulse_time = min(255, raster + 1 + number % 40)
            lane_contacts.append(random_contact(rng, number, raster, number % 16, pulse_time))
        contacts.append(lane_contacts)
    run.begin()
    load_contacts(run, contacts)
    stream_frames(run, contacts, 0, 32)
    run.end()

    # Aligned field: each contact's frame number is offset by its pulse frame, so that every contact has the
    # same window index in each beat and all fits close in the last frame, without rewriting the tables
    run.begin(CLEAR_FITS)
    for index in range(16):
        for position in range(CONTACTS):
            beat = 0
            for lane in range(LANES):
                contact = contacts[lane][position]
                beat |= contact.sample(rng, aligned_frame(contact, index)) << (48 * lane)
            run.send(beat)

    # Send eight samples with no open fit after the field closes, so that every lane's DROPPED reads 8 and its bit 3
    # is seen at the register port
    for position in range(8):
        beat = 0
        for lane in range(LANES):
            contact = contacts[lane][position]
            beat |= contact.sample(rng, aligned_frame(contact, 1 + position)) << (48 * lane)
        run.send(beat)
    run.end()
    return run


def build_hazard():
    run = Run("hazard", 2)
    rng = run.rng
    beat_count = 23 * 16 * 2

    # Lane 0 sends one contact back to back for two fits, then three in turn; the others 4, 11 and 23 in turn
    sizes = [4, 4, 11, 23]
    contacts = []
    for lane, size in enumerate(sizes):
        numbers = [(37 * position + 101 * lane) % CONTACTS for position in range(size)]
        lane_contacts = []
        for position, number in enumerate(numbers):
            raster = (position * 256) // size + 3
            kind = "resistive" if lane == 0 and position == 0 else None
            lane_contacts.append(random_contact(rng, number, raster, (5 * position + lane) % 16, raster - 3, kind))
        contacts.append(lane_contacts)

    def choice(lane, index):
        if lane == 0:
            return 0 if index < 48 else 1 + (index - 48) % 3
        return index % sizes[lane]

    # The first fit of lane 0 takes 32 samples, indices 1 to 14 twice and more, so that its count saturates
    def frame(lane, position, sent):
        if lane == 0 and position == 0 and sent < 32:
            return 0 if sent == 0 else 15 if sent == 31 else 1 + (sent - 1) % 14
        return sent

    run.begin()
    load_contacts(run, contacts)
    sent = [[0] * size for size in sizes]
    for index in range(beat_count):
        beat = 0
        for lane in range(LANES):
            position = choice(lane, index)
            beat |= contacts[lane][position].sample(rng, frame(lane, position, sent[lane][position])) << (48 * lane)
            sent[lane][position] += 1
        run.send(beat)
    run.end()
    return run


def build_backpressure():
    run = Run("backpressure", 3)
    rng = run.rng

    # Every contact pulsed in frame 0
    numbers = list(range(0, CONTACTS, 8))
    contacts = []
    for lane in range(LANES):
        lane_contacts = []
        for position, number in enumerate(numbers):
            raster = (position * 256) // len(numbers)
            lane_contacts.append(random_contact(rng, number, raster, 0, 0))
        contacts.append(lane_contacts)
    run.begin()
    load_contacts(run, contacts)
    stream_frames(run, contacts, 0, 16)
    run.end()
    run.begin()
    stream_frames(run, contacts, 0, 16)
    run.end()

    # Lane 0 closes exactly as many fits as the top holds with result_ready low, then the stream runs on without
    # closing another, so that only samples of other indices meet the lane's last credit
    closers = [contacts[0][position] for position in range(RESULT_HOLD)]
    fillers = [contacts[0][position] for position in range(RESULT_HOLD, len(numbers))]
    sent = [0]

    def beat_with(lane0_word):
        beat = lane0_word
        for lane in range(1, LANES):
            beat |= contacts[lane][sent[0] % len(numbers)].sample(rng, 0) << (48 * lane)
        sent[0] += 1
        run.send(beat)

    def filler_beats(count):
        for _ in range(count):
            beat_with(fillers[sent[0] % len(fillers)].sample(rng, 0))

    run.begin()
    for index in (0, 5, 10):
        for contact in closers:
            beat_with(contact.sample(rng, index))
            filler_beats(2)
    for contact in closers:
        beat_with(contact.sample(rng, 15))
        filler_beats(CLOSING_SPACING - 1)
    filler_beats(RUN_ON_BEATS)
    run.end()
    if [len(run.records[lane]) - run.phases[-1]["record_start"][lane] for lane in range(LANES)] != \
            [RESULT_HOLD, 0, 0, 0]:
        raise RuntimeError("backpressure: the run-on phase must close fits in lane 0 alone")
    return run


def build_registers():
    run = Run("registers", 4)
    rng = run.rng
    size = 64

    # Aligned contacts, two to a table word
    contacts = []
    for lane in range(LANES):
        lane_contacts = []
        for number in range(size):
            raster = (number * 256) // size
            lane_contacts.append(random_contact(rng, number, raster, 0, 0))
        contacts.append(lane_contacts)
    even = [[contact for contact in lane_contacts if contact.number % 2 == 0] for lane_contacts in contacts]
    odd = [[contact for contact in lane_contacts if contact.number % 2 == 1] for lane_contacts in contacts]

    # Even contacts stream while the odd entries of their words change
    run.begin()
    load_contacts(run, contacts)
    stream_frames(run, even, 0, 48)
    for step in range(10):
        lane = step % LANES
        word = rng.randrange(size // 2)
        streamed = contacts[lane][2 * word]
        partner = contacts[lane][2 * word + 1]
        partner.baseline = rng.randrange(100, 3000)
        partner.spare = rng.randrange(16)
        run.op_write_entry(lane, partner.number, partner.entry())
        run.op_read_entry(lane, streamed.number)
        run.op_read_entry(lane, partner.number)
        streamed.spare = (streamed.spare + 1) & 15
        run.op_write_entry(lane, streamed.number, streamed.entry())
        run.op_read_entry(lane, partner.number)
        run.op_read_entry(lane, streamed.number)
    run.end()

    # Odd contacts with their new entries and other thresholds
    run.begin(SET_THRESHOLDS, (0xF800, 0xFC00, 0x0400, 12))
    stream_frames(run, odd, 0, 16)
    run.end()

    # Aligned field under back-pressure
    run.begin(SET_THRESHOLDS, RESET_THRESHOLDS)
    stream_frames(run, contacts, 0, 16)
    run.end()

    # The waiting beat's contact with a baseline above every intensity
    phase = run.phases[-1]
    beats = run.beats[phase["beat_start"]:phase["beat_start"] + phase["beat_count"]]
    for first_frame in (14, 15):
        for position in range(size):
            lane = Lane(CONTACTS)
            conditioner = Conditioner(CONTACTS)
            contact = contacts[0][position]
            fit = None
            for frame in range(16):
                slot = beats[frame * size + position] & ((1 << 48) - 1)
                baseline = 0xFFFF if frame >= first_frame else contact.baseline
                conditioner.write_entry(0, contact.number, entry_value(baseline, 0, 0, contact.spare))
                fit = lane.step(**conditioner.process_beat(slot)[0])
            category = classify(fit, model_thresholds(RESET_THRESHOLDS))
            run.alternates.append(record(fit, 0, category))
    return run


# Short fits at the extremes of the slot fields, as raster, current and intensity at each window index on a baseline
# of 0 and a pulse at time 0
EXTREME_FITS = {
    # Largest slope
    20: {0: (0, 1023, 1), 1: (0, 1, 65535)},
    # Intercept at the top
    21: {0: (1, 512, 1), 8: (255, 1, 1), 10: (0, 1, 2), 11: (255, 1, 30000), 12: (128, 1023, 300)},
    # Slope at the top
    22: {0: (254, 1023, 65535), 1: (0, 1, 300)},
    # Slope at the bottom
    23: {0: (128, 1, 1), 1: (254, 1023, 65535), 2: (1, 1023, 30000), 6: (255, 1023, 65535), 12: (255, 1023, 65535)},
    # Intercept at the bottom
    24: {0: (128, 512, 300), 3: (128, 512, 1), 8: (254, 1, 65535), 10: (0, 1023, 65535), 13: (0, 1023, 30000)},
    # Dim and bright samples in one window
    25: {0: (222, 1023, 2), 1: (0, 644, 1), 3: (0, 1023, 2), 7: (254, 1, 65535), 8: (0, 512, 30000),
         10: (255, 512, 65535)},
    # Two samples far apart, one dim
    26: {0: (255, 1023, 1), 1: (0, 1, 300), 3: (255, 1023, 65535), 7: (254, 1023, 2), 8: (0, 512, 65535)},
    # A bright start and dim samples late in the window
    27: {0: (115, 512, 56783), 4: (255, 512, 30000), 10: (254, 512, 65535), 11: (1, 512, 1), 12: (255, 740, 2)},
    # Three samples, two of them late
    28: {0: (128, 512, 2), 12: (255, 1, 65535), 13: (0, 1023, 30000)},
    # Four samples at random extremes
    29: {0: (19, 634, 7352), 5: (106, 395, 40933), 9: (153, 59, 106), 15: (79, 422, 20803)},
    # Four samples at random extremes
    30: {0: (130, 912, 31086), 1: (163, 173, 23380), 12: (86, 732, 3246), 15: (161, 823, 98)},
    # Four samples at random extremes
    31: {0: (252, 1015, 25), 5: (129, 1023, 48268), 6: (47, 1, 36758), 15: (120, 1, 45728)},
    # The sum S + r tau^2 rounds up to the next power of two, at index 15 and at index 5
    32: {0: (162, 512, 24050), 4: (202, 1023, 29435), 13: (135, 1, 23398), 14: (20, 1023, 32996),
         15: (134, 512, 20798)},
    33: {0: (44, 512, 60403), 1: (171, 1023, 3617), 5: (177, 1023, 25491), 11: (128, 368, 33017),
         15: (52, 1023, 50685)},
    # Products h / S whose bits below the mantissa lie within 32 of a carry into it
    34: {0: (197, 1, 57411), 15: (2, 275, 28066)},
    35: {0: (242, 702, 26151), 1: (195, 512, 44330), 3: (194, 1, 55129), 5: (142, 512, 10762), 7: (148, 1, 15597),
         15: (53, 682, 58616)},
}


def clamp_contacts(rng, lane):
    """Contacts whose signal reaches or falls below the baseline, and the signal extremes."""
    def fixed(values):
        return lambda rng, index, time: values[index]

    def decay(baseline, amplitude, rate, clamp_at=()):
        def shape(rng, index, time):
            if index in clamp_at:
                return baseline - rng.randrange(0, 3)
            return round(baseline + amplitude * 2.0 ** (-rate * time / 256))
        return shape

    size = 36
    contacts = []
    for position in range(size):
        # Give positions from 32 on the numbers 4 to 7 in the low bits, because 16 * position + lane would pass the
        # lane's 512 contacts and share an entry with position - 32
        number = 16 * (position % 32) + 4 * (position // 32) + lane
        raster = (position * 8) % 256
        contact = random_contact(rng, number, raster, 0, raster)
        baseline = contact.baseline
        if position == 1:
            contact.shape = decay(baseline, 20000, 0.8, clamp_at=(0,))
        elif position == 2:
            contact.shape = decay(baseline, 20000, 0.8)
            contact.shape = (lambda shape: lambda rng, index, time: 0 if index == 0 else shape(rng, index, time))(
                contact.shape)
        elif position == 3:
            contact.shape = lambda rng, index, time, b=baseline: rng.randrange(0, b + 1)
        elif position == 4:
            contact.shape = fixed([baseline] * 16)
        elif position == 5:
            contact.shape = decay(baseline, 30000, 0.5, clamp_at=(15,))
        elif position == 6:
            contact.shape = decay(baseline, 30000, 0.5, clamp_at=(1, 3, 5, 7, 9, 11, 13))
        elif position == 7:
            contact.current = 1023
            contact.jitter = 0
            contact.shape = fixed([baseline + 1] * 16)
        elif position == 8:
            contact.baseline = 0
            contact.current = 1
            contact.jitter = 0
            contact.shape = fixed([65535] * 16)
        elif position == 9:
            contact.baseline = 0
            contact.current = 0
            contact.jitter = 0
            contact.shape = fixed([65535] * 16)
        elif position == 10:
            contact.baseline = 0
            contact.current = 1
            contact.jitter = 0
            contact.shape = decay(0, 65535, 1.0)
        elif position == 11:
            contact.current = 1023
            contact.shape = decay(baseline, 30, 0.5)
        elif position == 12:
            contact.baseline = 65535
        elif position == 13:
            contact.baseline = 0
            contact.shape = fixed([0] * 16)
        elif position == 14:
            contact.shape = decay(baseline, 50000, 2.1)
        elif position == 15:
            contact.shape = decay(baseline, 40000, 1.0, clamp_at=tuple(range(8, 16)))
        elif position == 16:
            contact.shape = decay(baseline, 40000, 1.0, clamp_at=tuple(range(7, 16)))
        elif position == 17:
            contact.shape = lambda rng, index, time, b=baseline: round(b + 50 * 2.0 ** (0.6 * time / 256))
        elif position == 18:
            contact.shape = lambda rng, index, time, b=baseline: b + rng.randrange(-3, 4)
        elif position == 19:
            contact.baseline = 500
            contact.shape = lambda rng, index, time: min(65535, round(500 + 200000 * 2.0 ** (-0.9 * time / 256)))
        elif position in EXTREME_FITS:
            contact.baseline = 0
            contact.pulse_time = 0
            contact.script = EXTREME_FITS[position]
        contacts.append(contact)
    return contacts


# Fits whose first samples are clamped: (frame, raster, intensity) on baseline 0, pulse frame 0 and pulse time 0
FIRST_WEIGHTED_FITS = {
    # Clamped index 0, frame 2 twice, then frames 3 to 15
    4: [(0, 0, 0), (2, 0, 8192), (2, 0, 8192)] + [(frame, 0, 1 << (15 - frame)) for frame in range(3, 16)],
    # The same with a weighted index 0
    5: [(0, 0, 32768), (2, 0, 8192), (2, 0, 8192)] + [(frame, 0, 1 << (15 - frame)) for frame in range(3, 16)],
    # Clamped index 0, frame 8 twice, frame 15
    6: [(0, 0, 0), (8, 0, 1000), (8, 0, 1000), (15, 0, 1000)],
    # The second frame-8 sample one raster step later
    8: [(0, 0, 0), (8, 0, 1000), (8, 1, 1000), (15, 0, 1000)],
    # Clamped indices 0 to 8, then frame 9 three times and frames 10 to 15
    10: [(frame, 0, 0) for frame in range(9)] + [(9, 0, 3000), (9, 0, 3000), (9, 2, 2990)]
        + [(frame, 0, 3000 >> (frame - 9)) for frame in range(10, 16)],
    # Clamped index 0, then two samples one raster step apart across a frame boundary
    11: [(0, 0, 0), (1, 255, 20000), (2, 0, 20000)] + [(frame, 0, 20000 >> frame) for frame in range(3, 16)],
    # Clamped index 0 and clamped samples between weighted ones
    12: [(0, 0, 0), (5, 0, 0), (6, 0, 5000), (7, 0, 0), (7, 0, 5000), (8, 0, 0)]
        + [(frame, 0, 5000 >> (frame - 7)) for frame in range(9, 16)],
    # One weighted sample, at index 15
    13: [(frame, 0, 0) for frame in range(15)] + [(15, 0, 700)],
    # One count a raster step either side of a bright sample, which returns t0 to it and leaves h a small remainder,
    # then a sample at exactly t0, whose zero product with tau has an exponent far above that of h
    14: [(0, 0, 0), (3, 128, 65535), (3, 127, 1), (3, 129, 1), (3, 128, 1000), (15, 0, 0)],
}


# A contact whose samples find no open fit, sent where a lane's fit has ended
FILLER_CONTACT = 40


def first_weighted_phase(run):
    """Fits whose first samples are clamped, sent side by side, one sample of each in turn."""
    run.begin()
    for contact in list(FIRST_WEIGHTED_FITS) + [FILLER_CONTACT]:
        for lane in range(LANES):
            run.write_entry(lane, contact, entry_value(0, 0, 0))

    # Start each lane at another fit, and fill a slot whose fit has ended with a sample that has no open fit
    fits = list(FIRST_WEIGHTED_FITS.items())
    rounds = max(len(samples) for _, samples in fits)
    for step in range(rounds):
        for position in range(len(fits)):
            beat = 0
            for lane in range(LANES):
                contact, samples = fits[(position + lane) % len(fits)]
                if step < len(samples):
                    frame, raster, intensity = samples[step]
                    word = slot_word(contact, frame, raster, 1, intensity)
                else:
                    word = slot_word(FILLER_CONTACT, 3, 0, 1, 1000)
                beat |= word << (48 * lane)
            run.send(beat)
    run.end()

    # The model must give the fits that the samples determine
    phase = run.phases[-1]
    for lane in range(LANES):
        start = phase["record_start"][lane]
        fits_by_contact = {word & 0x3FF: word for word in run.records[lane][start:]}
        for contact, intercept, slope in ((4, 15360, -2048), (5, 15360, -2048), (6, 10205, 0)):
            word = fits_by_contact[contact]
            got = (signed16((word >> 14) & 0xFFFF), signed16((word >> 30) & 0xFFFF))
            if abs(got[0] - intercept) > 2 or abs(got[1] - slope) > 2:
                raise RuntimeError(f"{run.name}: the model fits contact {contact} as {got}")


def stepped(frames, raster=0):
    """Intensities that halve every four frames, from 2^13 in frames 0 to 3."""
    return [(frame, raster, 1 << (13 - frame // 4)) for frame in frames]


# Fits of contact 0 after a clamped index-0 sample, as (frame, raster, intensity) at current 1 on baseline 0 and a
# pulse at time 0, with the intercept and slope of a double-precision weighted fit of their samples where stated
ARRIVAL_FITS = (
    # Frame 1 six times
    ([(0, 0, 0)] + stepped([1] * 6 + list(range(2, 16))), (13611, -474)),
    # Frame 1 clamped too and frame 4 three times, at raster 50
    ([(0, 0, 0), (1, 0, 0)] + stepped([4] * 3 + list(range(5, 16)), 50), (13305, -413)),
    # Frame 8 first
    ([(0, 0, 0)] + stepped([8, *range(1, 8), *range(9, 16)]), (13730, -502)),
    # Frames 1 to 14 shuffled
    ([(0, 0, 0)] + stepped([9, 3, 12, 5, 1, 14, 7, 2, 11, 4, 13, 6, 10, 8, 15]), (13730, -502)),
    # Frame 5 at raster 128 and then at raster 0
    ([(0, 0, 0), (5, 128, 4096)] + stepped(range(5, 16)), (13655, -488)),
    # Frame 2 twice, then a steep decay
    ([(0, 0, 0), (2, 0, 8192), (2, 0, 8192)] + [(frame, 0, 1 << (15 - frame)) for frame in range(3, 16)],
     (15360, -2048)),
    # Time order, and frame 4 twice
    ([(0, 0, 0)] + stepped(range(1, 16)), None),
    ([(0, 0, 0), (1, 0, 0)] + stepped([4] * 2 + list(range(5, 16)), 50), None),
    # Frame 1 six times, frame 8 first and frame 5 at raster 128 first, each after a weighted index 0
    (stepped([0] + [1] * 6 + list(range(2, 16))), None),
    (stepped([0, 8, *range(1, 8), *range(9, 16)]), None),
    (stepped([0]) + [(5, 128, 4096)] + stepped(range(5, 16)), None),
)


def steep(frames):
    """Intensities that halve every frame, from 2^15 in frame 0."""
    return [(frame, 0, 1 << (15 - frame)) for frame in frames]


# Fits of contact 0 whose first two weighted samples lie a few raster steps apart, on the same terms as
# ARRIVAL_FITS, with the intercept and slope of a double-precision weighted fit of their samples
CLOSE_FITS = (
    # Frame 2 at rasters 0 and 1, then a steep decay
    ([(0, 0, 0), (2, 0, 8192), (2, 1, 4096)] + steep(range(3, 16)), (14895.9, -1862.2)),
    # The second frame-2 sample at raster 4 and at raster 12
    ([(0, 0, 0), (2, 0, 8192), (2, 4, 4096)] + steep(range(3, 16)), (14903.7, -1866.2)),
    ([(0, 0, 0), (2, 0, 8192), (2, 12, 4096)] + steep(range(3, 16)), (14924.1, -1876.6)),
    # Raster 1 sent before raster 0
    ([(0, 0, 0), (2, 1, 4096), (2, 0, 8192)] + steep(range(3, 16)), (14895.9, -1862.2)),
    # Frame 0 weighted at raster 255, frame 1 at raster 0
    ([(0, 255, 32768), (1, 0, 8192)] + steep(range(2, 16)), (16080.3, -2409.7)),
    # Frame 1 at rasters 0 and 3, then intensities halving every four frames
    ([(0, 0, 0), (1, 0, 8192), (1, 3, 4096)] + stepped(range(2, 16)), (13534.1, -456.1)),
)

# Contacts that no fit of clamp uses, sent in frame 3 between two samples of contact 0, so that they are dropped
ARRIVAL_FILLERS = [16 * position + 9 for position in range(25)]

INTERCEPT_BOUND = 2
SLOPE_BOUND = 1.5


def weighted_line(words, entry):
    """Intercept and slope of a double-precision weighted least-squares fit, in record units."""
    sums = [0.0] * 5
    for word in words:
        sample = condition(word, entry)
        if sample["noweight"]:
            continue
        t = sample["time"] / 256
        y = sample["logval"] / 1024
        weight = 1 / variance_value(sample["var"])
        sums = [total + term for total, term in zip(sums, (weight, weight * t, weight * t * t, weight * y,
                                                             weight * t * y))]
    determinant = sums[0] * sums[2] - sums[1] ** 2
    intercept = (sums[2] * sums[3] - sums[1] * sums[4]) / determinant
    slope = (sums[0] * sums[4] - sums[1] * sums[3]) / determinant
    return intercept * 1024, slope * 2048


def arrival_phase(run, fits):
    """Fits of one contact in every slot, one at a time with 25 other contacts between its samples, each held to
    the error bound of a double-precision fit of its slot fields."""
    run.begin()
    entry = entry_value(0, 0, 0)
    for contact in [0] + ARRIVAL_FILLERS:
        for lane in range(LANES):
            run.write_entry(lane, contact, entry)
    for samples, _ in fits:
        for frame, raster, intensity in samples:
            run.send(sum(slot_word(0, frame, raster, 1, intensity) << (48 * lane) for lane in range(LANES)))
            for contact in ARRIVAL_FILLERS:
                run.send(sum(slot_word(contact, 3, 0, 1, 1000) << (48 * lane) for lane in range(LANES)))
    run.end()

    # Each lane's records must lie within the error bound of the double-precision fit
    phase = run.phases[-1]
    for lane in range(LANES):
        start = phase["record_start"][lane]
        records = run.records[lane][start:start + phase["record_count"][lane]]
        if len(records) != len(fits):
            raise RuntimeError(f"{run.name}: lane {lane} gives {len(records)} records")
        for word, (samples, stated) in zip(records, fits):
            got = (signed16((word >> 14) & 0xFFFF), signed16((word >> 30) & 0xFFFF))
            weighted = sum(1 for _, _, intensity in samples if intensity > 0)
            words = [slot_word(0, frame, raster, 1, intensity) for frame, raster, intensity in samples]
            references = [weighted_line(words, entry)]
            if stated is not None:
                references.append(stated)
            for intercept, slope in references:
                if abs(got[0] - intercept) > INTERCEPT_BOUND or abs(got[1] - slope) > SLOPE_BOUND:
                    raise RuntimeError(f"{run.name}: the model fits {got}, double precision gives "
                                       f"{intercept:.1f} and {slope:.1f}")
            if (word >> 46) & 31 != weighted:
                raise RuntimeError(f"{run.name}: count {(word >> 46) & 31} for {weighted} weighted samples")


def build_clamp():
    run = Run("clamp", 5)
    contacts = [clamp_contacts(run.rng, lane) for lane in range(LANES)]
    run.begin()
    load_contacts(run, contacts)
    stream_frames(run, contacts, 0, 32)
    run.end()
    first_weighted_phase(run)
    arrival_phase(run, ARRIVAL_FITS)
    arrival_phase(run, CLOSE_FITS)
    return run


def build_phase():
    run = Run("phase", 6)
    rng = run.rng

    # Pulse time against raster time, at the frame wrap and in the middle
    cases = [(200, 10, 3), (10, 200, 3), (100, 100, 5), (100, 101, 5), (101, 100, 5), (255, 0, 15),
             (0, 255, 15), (128, 255, 0), (255, 255, 0), (0, 0, 0), (40, 240, 8), (240, 40, 8),
             (64, 65, 12), (65, 64, 12), (1, 2, 1), (2, 1, 1)]
    contacts = []
    for lane in range(LANES):
        lane_contacts = []
        for position in range(32):
            raster, pulse_time, pulse_frame = cases[position % 16]
            if position >= 16:
                pulse_frame = (pulse_frame + 7 + lane) % 16
            number = 8 * position + 3 * lane
            contact = random_contact(rng, number, raster, pulse_frame, pulse_time, "resistive")
            if position % 4 == 3:
                contact.alias_frames = (0, 3, 7, 11, 14, 15)
            lane_contacts.append(contact)
        contacts.append(lane_contacts)
    run.begin()
    load_contacts(run, contacts)
    stream_frames(run, contacts, 0, 48)
    run.end()
    return run


def build_first_field():
    run = Run("first_field", 7)
    rng = run.rng
    numbers = [16 * position + 5 for position in range(32)]

    # From reset with spread pulse frames, ending inside a field
    contacts = spread_contacts(rng, numbers, late_every=9)
    run.begin()
    load_contacts(run, contacts)
    stream_frames(run, contacts, 0, 36)
    run.end()

    # New contacts on the same numbers after a fit clear, starting inside a field
    fresh = []
    for lane in range(LANES):
        lane_contacts = []
        for position, number in enumerate(numbers):
            raster = contacts[lane][position].raster
            pulse_frame = (7 * position + 3) % 16
            lane_contacts.append(random_contact(rng, number, raster, pulse_frame, max(0, raster - 1)))
        fresh.append(lane_contacts)
    run.begin(CLEAR_FITS)
    load_contacts(run, fresh)
    stream_frames(run, fresh, 6, 26)
    run.end()
    return run


def build_reset_idle():
    run = Run("reset_idle", 8)
    rng = run.rng
    numbers = [8 * position for position in range(64)]
    contacts = spread_contacts(rng, numbers)

    # Records of every class under other thresholds, counters kept
    run.begin(SET_THRESHOLDS | KEEP_COUNTERS, (0xF400, 0xFF00, 0xF000, 10))
    load_contacts(run, contacts)
    stream_frames(run, contacts, 0, 28)
    run.end()

    # After the reset, closing samples first, then two fields
    run.begin(CORE_RESET)
    closing_beats(run, contacts)
    stream_frames(run, contacts, 0, 20)
    run.end()
    return run


RESET_NUMBERS = [0, 1, 2, 3, 126, 127, 128, 129, 254, 255, 256, 257, 382, 383, 510, 511]
QUIET_ENTRIES = [(1, 300), (1, 301), (2, 302), (2, 303)]


def build_reset(name, seed, core_reset):
    run = Run(name, seed)
    rng = run.rng

    # Resistive and floating contacts only, so SLOPE_FAST at -2.0 or below moves no class
    def kinds(rng, lane, position):
        return ["resistive", "floating", "dim"][position % 3]

    contacts = spread_contacts(rng, RESET_NUMBERS, kinds=kinds)
    for contact in (c for lane_contacts in contacts for c in lane_contacts):
        contact.rate = min(contact.rate, 1.5)
    run.begin(PREFIX_ONLY if core_reset else 0)
    load_contacts(run, contacts)
    for slot, number in QUIET_ENTRIES:
        run.write_entry(slot, number, entry_value(rng.randrange(65536), rng.randrange(16), rng.randrange(256),
                                                  rng.randrange(16)))
    stream_frames(run, contacts, 0, 48)
    run.end()

    # After the reset in mid-traffic, or beside the register-port resets
    if core_reset:
        run.begin(CORE_RESET)
        closing_beats(run, contacts)
        stream_frames(run, contacts, 0, 32)
    else:
        run.begin()
        stream_frames(run, contacts, 48, 64)
    run.end()

    lowest = list(RESET_THRESHOLDS)
    lowest[0] = 0x8000
    for phase in run.phases:
        for lane in range(LANES):
            start = phase["record_start"][lane]
            for word in run.records[lane][start:start + phase["record_count"][lane]]:
                fit = ((word >> 14) << 10) | (word & 0x3FF)
                fit &= (1 << 60) - 1
                if classify(fit, model_thresholds(lowest)) != (word >> 12) & 3:
                    raise RuntimeError(f"{name}: a record's class depends on SLOPE_FAST")

    # Clean restart after the sweeps
    run.begin(CORE_RESET)
    stream_frames(run, contacts, 0, 32)
    run.end()
    return run


def build_contact_change():
    run = Run("contact_change", 12)
    old_entry = entry_value(0, 0, 0)
    new_entry = entry_value(0, 8, 0)

    def beat(words):
        return sum(word << (48 * lane) for lane, word in enumerate(words))

    # Lane 0 gets an index-0 sample and 24 repeats of contact 9, each of which waits for the write-back of the one
    # before, and then index 0 of contact 7. The other slots carry samples with no open fit.
    run.begin()
    for contact in range(40):
        for lane in range(LANES):
            run.write_entry(lane, contact, old_entry)
    others = [slot_word(31 + lane, 3, 0, 1, 1000) for lane in range(1, LANES)]
    lane0 = [slot_word(9, 0, 0, 1, 4096)]
    for number in range(24):
        frame = 1 + number % 13
        lane0.append(slot_word(9, frame, 0, 1, 1 << (12 - frame // 2)))
    lane0.append(slot_word(7, 0, 0, 1, 16384))
    for word in lane0:
        run.send(beat([word] + others))
    run.end()

    # A new contact 7, pulsed in frame 8, sends frames 1 to 7 (indices 9 to 15)
    def new_contact():
        run.begin(CHANGE_CONTACTS)
        for lane in range(LANES):
            run.write_entry(lane, 7, new_entry)
        for frame in range(1, 8):
            run.send(beat([slot_word(7, frame, 0, 1, 64)] * LANES))
        run.end()

    new_contact()

    # With result_ready held low every lane closes more fits than the top holds, then takes index 0 of contact 7
    # and two samples with no open fit
    run.begin()
    for lane in range(LANES):
        run.write_entry(lane, 7, old_entry)
    closers = range(20, 32)
    for contact in closers:
        run.send(beat([slot_word(contact, 0, 0, 1, 4000 + 100 * lane) for lane in range(LANES)]))
    for contact in closers:
        run.send(beat([slot_word(contact, 15, 0, 1, 1000 + 10 * lane) for lane in range(LANES)]))
    run.send(beat([slot_word(7, 0, 0, 1, 16384)] * LANES))
    for _ in range(2):
        run.send(beat([slot_word(33, 3, 0, 1, 1000)] * LANES))
    run.end()
    new_contact()

    if any(len(records) != len(closers) for records in run.records):
        raise RuntimeError("contact_change: every lane must close its fits and no other")
    return run


def build_size(contacts):
    run = Run(f"size_{contacts}", 14 + contacts // 256, contacts)
    rng = run.rng
    top = contacts >> 1

    # Table entries told apart by the top contact bit, and entries reached with a bit above the range set
    run.begin()
    run.op_write_entry(1, 406 % top, 0x8B12A0A6)
    run.op_write_entry(1, 406 % top + top, 0x995C190B)
    run.op_read_entry(1, 406 % top)
    run.op_read_entry(1, 406 % top + top)
    if contacts < 1024:
        run.op_write_entry(1, 92 + contacts, 0x5EC0_71A3)
        run.op_read_entry(1, 92)
        run.op_write_entry(1, 93, 0x0F1E_2D3C)
        run.op_read_entry(1, 93 + contacts)
    run.op_write_entry(3, contacts - 2, 0x7E81_42BD)
    run.op_write_entry(3, contacts - 1, 0xC3A5_5A3C)
    run.op_read_entry(3, contacts - 1)
    run.op_read_entry(3, contacts - 2)
    run.end()

    # One contact with the top bit set in every slot, 16 beats a frame apart. At 256 it is sent with bit 8 set as
    # well, which the lane ignores.
    first = 802 % contacts if contacts > 256 else 27 + top
    second = first - top
    ignored = contacts if contacts < 1024 else 0
    run.begin()
    for lane in range(LANES):
        run.write_entry(lane, first, entry_value(0, 0, 0))
    for frame in range(16):
        word = slot_word(first | ignored, frame, 0, 1, 1 << (14 - frame // 2))
        run.send(sum(word << (48 * lane) for lane in range(LANES)))
    run.end()

    # Two contacts that differ in the top bit, one beat of each a frame. At 256 the first one also sends every
    # other sample with bit 8 set, which the lane ignores.
    run.begin()
    for lane in range(LANES):
        run.write_entry(lane, second, entry_value(0, 0, 0))
    for frame in range(16):
        number = second | (ignored if frame % 2 else 0)
        run.send(sum(slot_word(number, frame, 0, 1, 1 << (15 - frame)) << (48 * lane) for lane in range(LANES)))
        run.send(sum(slot_word(first, frame, 0, 1, 64) << (48 * lane) for lane in range(LANES)))
    run.end()
    for lane in range(LANES):
        fits = {word & 0x3FF: word for word in run.records[lane][-2:]}
        for contact, intercept, slope in ((second, 15360, -2048), (first, 6144, 0)):
            word = fits.get(contact)
            if word is None or abs(signed16((word >> 14) & 0xFFFF) - intercept) > 2 or \
                    abs(signed16((word >> 30) & 0xFFFF) - slope) > 2 or (word >> 46) & 31 != 16:
                raise RuntimeError(f"size_{contacts}: the model does not fit contact {contact} as two contacts")

    # A field of contacts spread over the range, with the bits above the range set at random
    numbers = sorted(set([0, 1, top - 1, top, contacts - 1] + rng.sample(range(contacts), 43)))
    lanes = []
    for lane in range(LANES):
        lane_contacts = []
        for position, number in enumerate(numbers):
            raster = (position * 256) // len(numbers)
            lane_contacts.append(random_contact(rng, number, raster, 0, 0))
        lanes.append(lane_contacts)
    run.begin()
    load_contacts(run, lanes)
    for frame in range(16):
        for position in range(len(numbers)):
            beat = 0
            for lane in range(LANES):
                word = lanes[lane][position].sample(rng, frame)
                beat |= (word | (rng.randrange(1024) & ~(contacts - 1) & 0x3FF)) << (48 * lane)
            run.send(beat)
    run.end()
    return run


BUILDERS = {
    "workload": build_workload,
    "hazard": build_hazard,
    "backpressure": build_backpressure,
    "registers": build_registers,
    "clamp": build_clamp,
    "phase": build_phase,
    "first_field": build_first_field,
    "reset_idle": build_reset_idle,
    "reset_core": lambda: build_reset("reset_core", 9, True),
    "reset_reg": lambda: build_reset("reset_reg", 10, False),
    "reset_both": lambda: build_reset("reset_both", 11, True),
    "contact_change": build_contact_change,
    "size_256": lambda: build_size(256),
    "size_1024": lambda: build_size(1024),
}


def main():
    parser = argparse.ArgumentParser(description="Write the top-level testbench cases")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--output", default=OUTPUT, help="directory of the cases")
    args = parser.parse_args()
    names = args.runs or list(BUILDERS)
    for name in names:
        if name not in BUILDERS:
            parser.error(f"unknown run {name}")
        BUILDERS[name]().write(args.output)


if __name__ == "__main__":
    main()
