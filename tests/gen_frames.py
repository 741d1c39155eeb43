#!/usr/bin/env python3
# ==========================================================================
# gen_frames.py : top-level bench programs and expected records
# ==========================================================================

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import detector, localizer  # noqa: E402
from tests import gen_fit_cases  # noqa: E402

OUTPUT = ROOT / "tests" / "cases" / "frames"

# --------------------------------------------------------------------------
# Program words
# --------------------------------------------------------------------------

OP_END = 0x00
OP_BEAT = 0x01
OP_LINE = 0x02
OP_IDLE = 0x03
OP_IMAGE = 0x04
OP_PATCH = 0x05
OP_RESET = 0x06
OP_WAIT_RESET = 0x07
OP_EPOCH = 0x08
OP_DRAIN = 0x09
OP_BASELINE = 0x0A
OP_READY = 0x0B
OP_TRIAL = 0x0C
OP_REFERENCE = 0x0D
OP_CHECKSUM = 0x0E
OP_WATCHDOG = 0x0F
OP_RATE = 0x10
OP_HOLD = 0x11
OP_DROPS = 0x12

DOMAIN_CORE = 1
DOMAIN_FABRIC = 2
DOMAIN_BOTH = 3

TRIGGER_NOW = 0
TRIGGER_BEAT = 1
TRIGGER_SWEEP = 2
TRIGGER_ALIGNED = 3

READY_HIGH = 0
READY_RANDOM = 1
READY_STRETCH = 2
READY_LOW = 3

CORE_PERIOD_PS = 7520
PATCH_SIZE = 9

# --------------------------------------------------------------------------
# Pixels
# --------------------------------------------------------------------------

MASK32 = 0xFFFFFFFF


def mix(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def background_pixel(image, row, column, seed, base, bits):
    hashed = mix(seed ^ (image * 0x9E3779B1) ^ (row * 0x85EBCA77) ^ (column * 0xC2B2AE3D))
    mask = (1 << bits) - 1
    noise = (hashed & mask) + ((hashed >> 8) & mask) + ((hashed >> 16) & mask) + ((hashed >> 24) & mask)
    return min(0xFFFF, base + noise)


def stream_checksum(total, beat):
    data, user, last, identifier = beat
    flags = (identifier << 2) | (user << 1) | last
    return (((total ^ data) * 0x01000193) + flags) & MASK32


# --------------------------------------------------------------------------
# Program builder
# --------------------------------------------------------------------------

class Program:
    """Bench program, its images and the model's expected records."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.words = []
        self.images = {}
        self.patches = {}
        self.expected = []
        self.segment = []
        self.frame_required = []
        self.required = True
        self.epoch_word = None
        self.epoch_first = 0
        self.epoch_keys = set()
        self.epoch_spots = []
        self.checksum = 0
        self.reset_word = None
        self.reset_domain = 0
        self.next_image = 0
        self.candidates = 0

    # words
    def emit(self, opcode, fields=0):
        self.words.append((opcode << 56) | fields)
        return len(self.words) - 1

    # images
    def image(self, seed, base, bits):
        number = self.next_image
        self.next_image += 1
        self.images[number] = (seed & 0xFFFFFF, base, bits)
        self.emit(OP_IMAGE, number << 44 | bits << 40 | base << 24 | (seed & 0xFFFFFF))
        return number

    def pixel(self, image, row, column):
        value = self.patches.get((image, row, column))
        if value is not None:
            return value
        seed, base, bits = self.images[image]
        return background_pixel(image, row, column, seed, base, bits)

    def patch(self, image, row, column, values):
        size = math.isqrt(len(values))
        self.emit(OP_PATCH, image << 44 | (row & 0xFFF) << 32 | (column & 0xFFF) << 20 | size << 12)
        for index, value in enumerate(values):
            self.patches[(image, row + index // size, column + index % size)] = value & 0xFFFF
        padded = list(values) + [0] * (-len(values) % 4)
        for index in range(0, len(padded), 4):
            word = 0
            for lane in range(4):
                word |= (padded[index + lane] & 0xFFFF) << (16 * lane)
            self.words.append(word)

    def spot(self, image, centre_row, centre_column, amplitude, sigma, noise=True):
        """Render a Gaussian spot with shot noise into a patch over the background."""
        half = PATCH_SIZE // 2
        top = int(round(centre_row)) - half
        left = int(round(centre_column)) - half
        values = []
        for i in range(PATCH_SIZE):
            for j in range(PATCH_SIZE):
                row, column = top + i, left + j
                base = self.pixel(image, row, column) if row >= 0 and column >= 0 else 0
                distance = (row - centre_row) ** 2 + (column - centre_column) ** 2
                signal = amplitude * math.exp(-distance / (2 * sigma * sigma))
                if noise and signal > 0:
                    signal += self.random.gauss(0.0, math.sqrt(signal))
                values.append(max(0, min(0xFFFF, int(round(base + signal)))))
        self.patch(image, top, left, values)

    # beats
    def add_beat(self, beat):
        data, user, last, identifier = beat
        if user and not identifier:
            self.frame_required.append(self.required)
        self.segment.append(beat)
        self.checksum = stream_checksum(self.checksum, beat)

    def beat(self, data, user=0, last=0, identifier=0):
        self.emit(OP_BEAT, identifier << 34 | user << 33 | last << 32 | (data & MASK32))
        self.add_beat((data & MASK32, user, last, identifier))

    def config(self, values):
        for beat in localizer.config_beats(values):
            self.beat(*beat)

    def line(self, image, row, first_column, count, user=False, last=True):
        self.emit(OP_LINE, image << 44 | row << 32 | first_column << 20 | count << 8 | int(user) << 1 | int(last))
        for index in range(count):
            column = first_column + 2 * index
            data = self.pixel(image, row, column) | self.pixel(image, row, column + 1) << 16
            self.add_beat((data, int(user and index == 0), int(last and index == count - 1), 0))

    def frame(self, image, height, length, inserts=None, gap=0):
        """Whole lines of one frame; inserts maps row to a beat list placed mid-line."""
        for row in range(height):
            if inserts and row in inserts:
                half = length // 4
                self.line(image, row, 0, half, user=row == 0, last=False)
                for beat in inserts[row]:
                    self.beat(*beat)
                self.line(image, row, 2 * half, length // 2 - half, last=True)
            else:
                self.line(image, row, 0, length // 2, user=row == 0)
            if gap:
                self.idle(gap)

    def idle(self, cycles):
        self.emit(OP_IDLE, cycles)

    def checksum_check(self):
        self.emit(OP_CHECKSUM, self.checksum)
        self.checksum = 0

    # resets and epochs
    def reset(self, domain, trigger=TRIGGER_NOW, beat=0, stall=False, offset=0, delay_ps=0, extra=0, order=0):
        fields = (order << 54 | extra << 50 | domain << 48 | trigger << 46 | beat << 44 | int(stall) << 43
                  | (offset & 0x7FF) << 32 | (delay_ps & 0xFFFF))
        self.reset_word = self.emit(OP_RESET, fields)
        self.reset_domain = domain

    def wait_reset(self):
        """End of the traffic that a pending reset may cut; a core reset starts a new model segment."""
        self.emit(OP_WAIT_RESET)
        resume = len(self.words)
        self.words[self.reset_word] |= resume << 16
        if self.reset_domain & DOMAIN_CORE:
            self.close_segment()
            self.checksum = 0
        self.emit(OP_BASELINE, int(self.reset_domain & DOMAIN_CORE != 0))

    def close_segment(self):
        for record in localizer.process(self.segment):
            required = self.frame_required[record.frame]
            key = (record.frame, record.origin_col, record.origin_row)
            if key in self.epoch_keys:
                raise ValueError(f"{self.name}: candidate {key} twice in one epoch")
            self.epoch_keys.add(key)
            self.expected.append((localizer.pack_record(record), required))
            self.candidates += 1
        self.segment = []
        self.frame_required = []

    def epoch(self):
        self.close_epoch()
        self.epoch_first = len(self.expected)
        self.epoch_word = self.emit(OP_EPOCH)

    def close_epoch(self):
        self.close_segment()
        if self.epoch_word is not None:
            count = len(self.expected) - self.epoch_first
            self.words[self.epoch_word] |= self.epoch_first << 32 | count << 16
        self.epoch_keys = set()
        self.epoch_spots = []

    def both_reset(self, aligned=False):
        self.reset(DOMAIN_BOTH, TRIGGER_ALIGNED if aligned else TRIGGER_NOW)
        self.wait_reset()
        self.checksum = 0
        self.epoch()

    def drain(self, timeout, drops=False):
        self.emit(OP_DRAIN, int(drops) << 32 | timeout)

    def drops_check(self, count):
        self.emit(OP_DROPS, count)

    def ready(self, mode, percent=100, low=0, high=0):
        self.emit(OP_READY, high << 32 | low << 16 | percent << 8 | mode)

    def allow_hold(self):
        self.emit(OP_HOLD, 1)

    def finish(self):
        self.close_epoch()
        self.idle(1000)
        self.emit(OP_END)

    # output
    def write(self):
        header = [
            "// " + "=" * 74,
            "// {} : generated by tests/gen_frames.py, do not edit",
            "// " + "=" * 74,
        ]
        program = OUTPUT / f"{self.name}.program.hex"
        lines = [text.format(program.name) for text in header]
        lines += [f"{word:016x}" for word in self.words]
        program.write_text("\n".join(lines) + "\n")

        expected = OUTPUT / f"{self.name}.expected.hex"
        lines = [text.format(expected.name) for text in header]
        for beats, required in self.expected:
            value = int(required) << 196 | beats[2] << 128 | beats[1] << 64 | beats[0]
            lines.append(f"{value:050x}")
        if not self.expected:
            lines.append("0" * 50)
        expected.write_text("\n".join(lines) + "\n")

        required = sum(1 for _, flag in self.expected if flag)
        print(f"{self.name:12s} words {len(self.words):6d}  candidates {len(self.expected):4d}  required {required:4d}")


# --------------------------------------------------------------------------
# Scenes
# --------------------------------------------------------------------------

def scatter(program, image, height, length, count, margin=4, spacing=10, amplitude=(400, 4000),
            sigma=(0.9, 1.6), rows=None, row_gap=2.5):
    """Place up to count spots with random sub-pixel centres, widths and amplitudes."""
    placed = []
    low_row, high_row = rows if rows else (margin, height - 1 - margin)
    for _ in range(count * 20):
        if len(placed) == count:
            break
        row = program.random.uniform(low_row, high_row)
        column = program.random.uniform(margin, length - 1 - margin)
        if any((row - r) ** 2 + (column - c) ** 2 < spacing ** 2 for r, c in placed):
            continue

        # outside the workload, one candidate per line time keeps the extractor from dropping
        if any(abs(row - r) < row_gap for r, _ in placed):
            continue

        # records of one epoch are told apart by frame and origin
        if any(abs(row - r) < 2.5 and abs(column - c) < 2.5 for r, c in program.epoch_spots):
            continue
        placed.append((row, column))
        program.epoch_spots.append((row, column))
        level = math.exp(program.random.uniform(math.log(amplitude[0]), math.log(amplitude[1])))
        program.spot(image, row, column, level, program.random.uniform(*sigma))
    return placed


def settings(threshold=0x30, cap=10, width=0x0140, length=32):
    return {
        localizer.REGISTER_THRESHOLD: threshold,
        localizer.REGISTER_CAP: cap,
        localizer.REGISTER_WIDTH: width,
        localizer.REGISTER_LINE_LENGTH: length,
    }


def start(program, watchdog):
    program.emit(OP_WATCHDOG, watchdog)
    program.emit(OP_BASELINE, 1)
    program.epoch()


# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# Rated load: four tiles at five iterations a spot over the frame time of
# 1,024 x 1,024 pixels at 250 frames/s. SPOT_CYCLES is a tile's mean time
# per spot with its next job waiting.
FRAME_PIXELS = 1024 * 1024
FRAME_CYCLES = round(1.0e12 / 250 / CORE_PERIOD_PS)
SPOT_CYCLES = 2140
RATED_SPOTS = 4 * FRAME_CYCLES // SPOT_CYCLES

WORKLOAD_LENGTH = 1024
WORKLOAD_HEIGHT = 64
WORKLOAD_FRAMES = 4
WORKLOAD_CAP = 5

# A starting width of 2.5 pixels on spots of 0.8 to 1.0 pixels takes five or
# more iterations, so every fit runs to the cap.
WORKLOAD_WIDTH = 0x0280
WORKLOAD_SIGMA = (0.8, 1.0)

# The rated load exceeds what the tiles fit by only 1.4% with frames back to
# back, so the slots would take several full frames to fill. A short dense
# frame fills them first.
FILL_HEIGHT = 32
FILL_SPOTS = 60

RATE_CLOSE = 0
RATE_OPEN = 1
RATE_RATED = 2


def workload():
    program = Program("workload", 1)
    start(program, 300000)
    fill = program.image(0x1100, 100, 5)
    placed = scatter(program, fill, FILL_HEIGHT, WORKLOAD_LENGTH, FILL_SPOTS, margin=3, spacing=9,
                     sigma=WORKLOAD_SIGMA, row_gap=0)
    if len(placed) != FILL_SPOTS:
        raise ValueError(f"workload: {len(placed)} of {FILL_SPOTS} spots placed in the filling frame")
    images = [program.image(0x1000 + number, 100, 5) for number in range(WORKLOAD_FRAMES)]
    count = round(RATED_SPOTS * WORKLOAD_LENGTH * WORKLOAD_HEIGHT / FRAME_PIXELS)
    for image in images:
        placed = scatter(program, image, WORKLOAD_HEIGHT, WORKLOAD_LENGTH, count, margin=3, spacing=9,
                         sigma=WORKLOAD_SIGMA, row_gap=0)
        if len(placed) != count:
            raise ValueError(f"workload: {len(placed)} of {count} spots placed")

    # frames back to back at two pixels every cycle
    program.config(settings(cap=WORKLOAD_CAP, width=WORKLOAD_WIDTH, length=WORKLOAD_LENGTH))
    program.emit(OP_RATE, RATE_OPEN)
    program.frame(fill, FILL_HEIGHT, WORKLOAD_LENGTH)
    program.emit(OP_RATE, RATE_RATED)
    for image in images:
        program.frame(image, WORKLOAD_HEIGHT, WORKLOAD_LENGTH)
    program.emit(OP_RATE, RATE_CLOSE)
    program.checksum_check()
    program.drain(60000, drops=True)
    program.finish()

    iterations = {localizer.unpack_record(beats)["iterations"] for beats, _ in program.expected}
    if iterations != {WORKLOAD_CAP}:
        raise ValueError(f"workload fits take {sorted(iterations)} iterations")
    return program


def configuration():
    program = Program("config", 2)
    start(program, 150000)

    # the line length falls twice, which may hold the input
    program.allow_hold()
    height = 16
    first_settings = settings(threshold=0x28, cap=3, width=0x0100, length=256)
    second_settings = settings(threshold=0x60, cap=12, width=0x01A0, length=192)
    third_settings = settings(threshold=0x20, cap=6, width=0x0180, length=256)
    early_settings = settings(threshold=0x50, cap=2, width=0x0100, length=256)

    # frame N: weak spots in its last rows, queued behind brighter ones
    first = program.image(0x2000, 100, 5)
    scatter(program, first, height, 256, 5, rows=(3.0, 9.5), spacing=12, row_gap=1.5)
    scatter(program, first, height, 256, 1, rows=(10.7, 11.3), amplitude=(300, 420))
    scatter(program, first, height, 256, 1, rows=(11.7, 12.3), amplitude=(300, 420))
    second = program.image(0x2001, 100, 5)
    scatter(program, second, height, 192, 3, rows=(4.0, 9.0), spacing=12)
    scatter(program, second, height, 192, 1, rows=(11.7, 12.3), amplitude=(300, 420))
    third = program.image(0x2002, 100, 5)
    scatter(program, third, height, 192, 4, spacing=9)
    fourth = program.image(0x2003, 100, 5)
    scatter(program, fourth, height, 256, 5, rows=(4.0, 12.4), spacing=9)
    clamp = program.image(0x2004, 100, 5)
    scatter(program, clamp, height, 8, 1, rows=(6.0, 9.0), margin=3.4)
    fifth = program.image(0x2005, 100, 5)
    scatter(program, fifth, height, 256, 4, rows=(4.0, 12.4), spacing=9)
    scatter(program, fifth, height, 256, 3, rows=(4.0, 12.4), spacing=9, amplitude=(260, 400))

    # every field changes at N+1, the packet sent inside the last line of N
    program.config(first_settings)
    program.frame(first, height, 256, inserts={height - 1: localizer.config_beats(second_settings)})

    # a packet split across the start of N+2 applies whole at N+3
    split = localizer.config_beats(third_settings)
    program.frame(second, height, 192, inserts={height - 1: split[:2]})
    program.frame(third, height, 192, inserts={1: split[2:]})
    program.frame(fourth, height, 256)

    # A packet in the first line of N+4 waits for N+5. Applied at once, it would reach
    # the detector and extractor before their switch to N+4, which starts with the
    # first line pass.
    early_first = len(program.segment)
    early_packet = localizer.config_beats(early_settings)
    program.frame(fifth, height, 256, inserts={0: early_packet})
    early_last = len(program.segment)

    # out-of-range line length is clamped, with idle cycles because at the full rate a line
    # below 64 pixels leaves too little time to copy a region
    program.config({**third_settings, localizer.REGISTER_LINE_LENGTH: 3})
    program.idle(300)
    program.frame(clamp, height, 8, gap=72)
    program.checksum_check()
    program.drain(30000)
    stream = list(program.segment)
    frames = localizer.split_frames(stream)
    program.finish()

    # the last candidate row of N holds a spot that only N's threshold accepts
    last_row = height - 1 - detector.MARGIN
    filtered = detector.filtered_frame(frames[0].rows, 256)
    weak = [fields for fields in map(localizer.unpack_record, (beats for beats, _ in program.expected))
            if fields["frame"] == 0 and fields["origin_row"] + detector.MARGIN == last_row]
    if not any(filtered[last_row][fields["origin_col"] + detector.MARGIN] <= second_settings[0] for fields in weak):
        raise ValueError("config scene: no weak candidate in the last row of frame N")

    # the packet of N+4 moved ahead of its start of frame must change the records of N+4
    inside = stream[early_first:early_last]
    packet = [index for index, beat in enumerate(inside) if beat[3]]
    moved = inside[:packet[0]] + inside[packet[-1] + 1:]
    at_once = stream[:early_first] + early_packet + moved + stream[early_last:]

    def frame_records(beats):
        return {(record.origin_col, record.origin_row): record
                for record in localizer.process(beats) if record.frame == 4}

    applied = frame_records(stream)
    changed = frame_records(at_once)
    lost = applied.keys() - changed.keys()
    refitted = [key for key in applied.keys() & changed.keys()
                if localizer.pack_record(applied[key]) != localizer.pack_record(changed[key])]
    if not lost or not refitted:
        raise ValueError(f"config scene: settings applied at once in N+4 lose {len(lost)} candidates "
                         f"and change {len(refitted)} fits")
    return program


def framing():
    program = Program("framing", 3)
    start(program, 120000)

    # short and cut lines may hold the input
    program.allow_hold()
    length = 96
    height = 14
    program.config(settings(threshold=0x30, cap=4, length=length))

    # beats ahead of the first start of frame are ignored
    stray = program.image(0x3000, 100, 5)
    program.line(stray, 0, 0, 8, user=False, last=True)

    # short lines, then long lines
    short = program.image(0x3001, 100, 5)
    scatter(program, short, height, length, 3, spacing=9)
    for row in range(height):
        count = length // 2 - (3 if row in (4, 9) else 0)
        program.line(short, row, 0, count, user=row == 0)

        # the pass still covers the whole line, so the detector needs the missing cycles back
        if count < length // 2:
            program.idle(length // 2 - count + 2)
    long = program.image(0x3002, 100, 5)
    scatter(program, long, height, length + 8, 4, spacing=9)
    for row in range(height):
        count = length // 2 + (4 if row in (2, 7, 8) else 0)
        program.line(long, row, 0, count, user=row == 0)

    # start of frame in mid-line, the cut frame keeps its complete rows
    cut = program.image(0x3003, 100, 5)
    scatter(program, cut, height, length, 3, rows=(3.5, 7.5), spacing=9)
    for row in range(10):
        program.line(cut, row, 0, length // 2, user=row == 0)
    program.line(cut, 10, 0, 5, last=False)
    program.idle(length // 2 - 5 + 2)
    after = program.image(0x3004, 100, 5)
    scatter(program, after, height, length, 3, spacing=9)
    program.frame(after, height, length)

    # idle gaps inside lines and between frames
    gaps = program.image(0x3005, 100, 5)
    scatter(program, gaps, height, length, 3, spacing=9)
    for row in range(height):
        program.line(gaps, row, 0, 6, user=row == 0, last=False)
        program.idle(1 + row % 3)
        program.line(gaps, row, 12, length // 2 - 6)
    program.idle(40)
    program.checksum_check()
    program.drain(20000)
    program.finish()
    return program


def detection(name="detector", length=96, drops=False):
    program = Program(name, 4)
    start(program, 80000)
    height = 16
    program.config(settings(threshold=0x30, cap=6, length=length))

    # bright bead well past the 16-bit filtered range
    bead = program.image(0x4000, 200, 0)
    values = []
    for i in range(PATCH_SIZE):
        for j in range(PATCH_SIZE):
            distance = (i - 4.2) ** 2 + (j - 3.9) ** 2
            values.append(min(0xFFFF, int(round(200 + 40000 * math.exp(-distance / (2 * 1.2 ** 2))))))
    program.patch(bead, 3, 9, values)
    program.frame(bead, height, length)

    # equal pairs of maxima, side by side, stacked and diagonal
    pairs = program.image(0x4001, 200, 0)
    for top, left, second in ((2, 2, (0, 1)), (2, 16, (1, 0)), (6, 9, (1, 1))):
        values = [200] * 81
        values[4 * 9 + 4] = 3000
        values[(4 + second[0]) * 9 + 4 + second[1]] = 3000
        program.patch(pairs, top, left, values)
    program.frame(pairs, height, length)

    # falling diagonal ridge, each pixel held below only by its upper-left neighbour
    ridge = program.image(0x4002, 200, 0)
    values = [200] * 81
    for step, level in enumerate((3000, 2600, 2200, 1800, 1400)):
        values[step * 9 + step] = level
    program.patch(ridge, 4, 5, values)
    program.frame(ridge, height, length)

    # the same ridge again, which the dispatcher gives to another tile
    program.frame(ridge, height, length)

    program.checksum_check()
    program.drain(15000, drops)
    program.finish()

    # the scene must give exactly one candidate per object
    found = {}
    for beats, _ in program.expected:
        fields = localizer.unpack_record(beats)
        found[fields["frame"]] = found.get(fields["frame"], 0) + 1
    if found != {0: 1, 1: 3, 2: 1, 3: 1}:
        raise ValueError(f"detector scene gives {found} candidates per frame")
    return program


def back_pressure():
    program = Program("backpressure", 5)
    start(program, 250000)
    length = 128
    height = 20
    program.config(settings(threshold=0x30, cap=5, length=length))

    program.ready(READY_RANDOM, percent=30)
    for _ in range(3):
        image = program.image(program.random.getrandbits(24), 100, 5)
        scatter(program, image, height, length, 6, spacing=9, row_gap=2)
        program.frame(image, height, length)
    program.ready(READY_STRETCH, low=3000, high=40)
    for _ in range(3):
        image = program.image(program.random.getrandbits(24), 100, 5)
        scatter(program, image, height, length, 6, spacing=9, row_gap=2)
        program.frame(image, height, length)

    # With the result stream held, every tile ends up with a result waiting, a finished fit,
    # a queued job and full job slices, so the next job waits at its region reader.
    program.ready(READY_LOW)
    for _ in range(5):
        image = program.image(program.random.getrandbits(24), 100, 5)
        scatter(program, image, height, length, 6, spacing=9, row_gap=2)
        program.frame(image, height, length)
    program.checksum_check()
    program.idle(6000)
    program.ready(READY_RANDOM, percent=60)
    program.drain(60000, drops=True)
    program.finish()
    return program


# --------------------------------------------------------------------------
# Reset runs
# --------------------------------------------------------------------------

TRIAL_LENGTH = 96
TRIAL_HEIGHT = 16


def traffic(program, frames, spots, required=True, length=TRIAL_LENGTH, height=TRIAL_HEIGHT):
    program.required = required
    for _ in range(frames):
        image = program.image(program.random.getrandbits(24), 100, 5)
        scatter(program, image, height, length, spots, spacing=9)
        program.frame(image, height, length)


def recovery(program, cap):
    """Traffic after a reset, every record of which must arrive."""
    program.required = True
    program.config(settings(threshold=0x30, cap=cap, length=TRIAL_LENGTH))
    traffic(program, 1, 3)
    program.drain(12000)


def resets():
    program = Program("resets", 6)
    start(program, 400000)
    program.config(settings(threshold=0x30, cap=2, length=TRIAL_LENGTH))
    traffic(program, 1, 3)
    program.drain(15000)

    # each reset alone and both in mid-frame, at minimum length and longer
    for domain in (DOMAIN_CORE, DOMAIN_FABRIC, DOMAIN_BOTH):
        for extra in (0, 3):
            program.both_reset()
            program.config(settings(threshold=0x30, cap=2, length=TRIAL_LENGTH))
            traffic(program, 1, 3, required=False)
            image = program.image(program.random.getrandbits(24), 100, 5)
            scatter(program, image, TRIAL_HEIGHT, TRIAL_LENGTH, 3, spacing=9)
            for row in range(TRIAL_HEIGHT):
                program.line(image, row, 0, TRIAL_LENGTH // 2, user=row == 0)
                if row == 6:
                    program.reset(domain, delay_ps=1300 + 900 * extra, extra=extra, order=1 if extra else 2)
            program.idle(3000)
            program.wait_reset()
            recovery(program, 2)

    # each reset alone in every beat of a record, ready high and low
    for domain in (DOMAIN_CORE, DOMAIN_FABRIC):
        for stall in (False, True):
            for beat in range(3):
                program.both_reset()
                program.config(settings(threshold=0x30, cap=2, length=TRIAL_LENGTH))
                program.reset(domain, TRIGGER_BEAT, beat=beat, stall=stall, delay_ps=2000)
                traffic(program, 2, 3, required=False)
                program.idle(4000)
                program.wait_reset()
                recovery(program, 2)
    program.finish()
    return program


def minimum_resets():
    program = Program("reset_min", 7)
    start(program, 400000)
    program.config(settings(threshold=0x30, cap=3, length=TRIAL_LENGTH))
    program.ready(READY_RANDOM, percent=70)
    traffic(program, 1, 3)
    program.drain(15000)

    # minimum length from a random state, alone and together, random phase
    order = [DOMAIN_CORE, DOMAIN_FABRIC, DOMAIN_BOTH] * 4
    program.random.shuffle(order)
    for domain in order:
        program.both_reset()
        cap = program.random.choice((1, 2, 3, 5))
        program.config(settings(threshold=0x30, cap=cap, length=TRIAL_LENGTH))
        program.required = False
        frames = program.random.randint(1, 3)
        cut_frame = program.random.randrange(frames)
        cut_row = program.random.randrange(TRIAL_HEIGHT)
        for number in range(frames):
            image = program.image(program.random.getrandbits(24), 100, 5)
            scatter(program, image, TRIAL_HEIGHT, TRIAL_LENGTH, 3, spacing=9)
            for row in range(TRIAL_HEIGHT):
                program.line(image, row, 0, TRIAL_LENGTH // 2, user=row == 0)
                if number == cut_frame and row == cut_row:
                    if program.random.random() < 0.5:
                        program.reset(domain, delay_ps=program.random.randrange(1, 9900),
                                      order=program.random.randrange(3))
                    else:
                        program.reset(domain, TRIGGER_BEAT, beat=program.random.randrange(3),
                                      stall=program.random.random() < 0.5,
                                      delay_ps=program.random.randrange(1, 9900),
                                      order=program.random.randrange(3))
        program.idle(program.random.randrange(100, 3000))
        program.wait_reset()
        recovery(program, cap)
    program.finish()
    return program


SWEEP_FIRST = -16
SWEEP_LAST = 10

# core cycles after which the phase of fabric_clk repeats
ALIGNMENT_CYCLES = 125


def sweep_trial(program, images, domain, offset):
    """One spot crosses the result FIFO while a reset lands at a swept cycle."""
    program.both_reset(aligned=True)
    program.emit(OP_TRIAL)
    program.config(settings(threshold=0x30, cap=1, length=16))
    program.required = domain == 0
    program.frame(images[0], 10, 16)
    if domain == 0:
        program.emit(OP_REFERENCE, 6000)
        program.drain(6000)
        return
    program.reset(domain, TRIGGER_SWEEP, offset=offset, delay_ps=CORE_PERIOD_PS * 3 // 10)
    program.wait_reset()
    program.required = True
    program.config(settings(threshold=0x30, cap=1, length=16))
    program.frame(images[1], 10, 16)
    program.drain(6000)
    program.idle(200)


def sweep():
    program = Program("reset_sweep", 8)
    start(program, 400000)

    # the same frames in every trial, so the record crosses at the reference time
    first = program.image(0x7000, 100, 5)
    program.spot(first, 5.3, 6.6, 2500, 1.2)
    second = program.image(0x7001, 100, 5)
    program.spot(second, 4.6, 9.4, 1800, 1.3)

    sweep_trial(program, (first, second), 0, 0)

    # the reference again after an odd number of alignment periods
    program.idle(ALIGNMENT_CYCLES)
    sweep_trial(program, (first, second), 0, 0)
    for domain in (DOMAIN_CORE, DOMAIN_FABRIC, DOMAIN_BOTH):
        for offset in range(SWEEP_FIRST, SWEEP_LAST + 1):
            sweep_trial(program, (first, second), domain, offset)
    program.finish()
    return program


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def short_lines():
    return detection("short_lines", 32, drops=True)


FULL_LENGTH = 1024
FULL_HEIGHT = 16
FULL_FRAMES = 2
PIXELS_PER_SPOT = 1050


def full_lines():
    program = Program("full_lines", 9)
    start(program, 150000)
    images = [program.image(0x9000 + number, 100, 5) for number in range(FULL_FRAMES)]
    count = round(FULL_LENGTH * FULL_HEIGHT / PIXELS_PER_SPOT)
    placed = []
    for image in images:
        placed.append(scatter(program, image, FULL_HEIGHT, FULL_LENGTH, count, margin=3, spacing=9, row_gap=0))

    # The first candidate of the run, and so the first job of tile 0, is the tile bench's
    # case whose fit depends on the rounding of the solver's lane 0 products.
    sensitive = gen_fit_cases.mac_rounding_case()
    if any(row < 12 and column < 12 for row, column in placed[0]):
        raise ValueError("full-line scene: a spot lies near the region of the rounding case")
    program.patch(images[0], 0, 0, sensitive.pixels)

    program.config(settings(length=FULL_LENGTH))
    for image in images:
        program.frame(image, FULL_HEIGHT, FULL_LENGTH)
    program.checksum_check()
    program.drain(30000, drops=True)
    steady_lengths(program)
    program.finish()

    records = [localizer.unpack_record(beats) for beats, _ in program.expected]
    corner = [fields for fields in records if fields["frame"] == 0 and fields["origin_row"] == 0
              and fields["origin_col"] == 0]
    result = sensitive.result
    if len(corner) != 1 or (corner[0]["x"], corner[0]["y"], corner[0]["iterations"]) != (result.x, result.y,
                                                                                          result.iterations):
        raise ValueError("full-line scene: the rounding case is not fitted as in the tile bench")
    return program


def tiles():
    program = Program("tiles", 10)
    start(program, 60000)
    program.config(settings(threshold=0x30, cap=20, length=FULL_LENGTH))
    image = program.image(0xA000, 100, 0)

    # four candidates in one row fill the four tiles, the last with a slow double spot
    for column in (100.3, 300.3, 500.3):
        program.spot(image, 6.2, column, 3000, 1.25, noise=False)
    program.spot(image, 6.0, 700.0, 2500, 0.92, noise=False)
    program.spot(image, 6.0 + 2.49 * math.sin(0.51), 700.0 + 2.49 * math.cos(0.51), 1604, 1.57, noise=False)

    # five more arrive after the third tile has freed its slot and while the fourth still fits
    for column in (200.0, 400.0, 600.0, 800.0, 900.0):
        program.spot(image, 10.3, column, 2000, 1.3)
    program.frame(image, 16, FULL_LENGTH)
    program.checksum_check()
    program.drain(20000)
    program.finish()

    iterations = {fields["origin_col"] + detector.MARGIN: fields["iterations"]
                  for fields in map(localizer.unpack_record, (beats for beats, _ in program.expected))}
    if len(iterations) != 9 or iterations[500] > 3 or iterations[700] < 7:
        raise ValueError(f"tile scene gives iterations {iterations}")
    return program


# Bright isolated spots on a background of about 300 counts, well above a
# threshold of 0x180, so that only the stream front can lose them.
BRIGHT_THRESHOLD = 0x180
BRIGHT_AMPLITUDE = (12000, 30000)
BRIGHT_SIGMA = (0.9, 1.4)


def bright_settings(length):
    return settings(threshold=BRIGHT_THRESHOLD, cap=2, width=0x0100, length=length)


def bright_image(program, seed):
    return program.image(seed, 270, 4)


def bright_spots(program, image, rows, length, margin=4, spacing=16):
    """One spot centred near each given row, at a random column apart from the others."""
    placed = []
    for row in rows:
        for _ in range(100):
            column = program.random.uniform(margin, length - 1 - margin)
            if all((row - r) ** 2 + (column - c) ** 2 >= spacing ** 2 for r, c in placed):
                break
        else:
            raise ValueError(f"{program.name}: no room for a spot in row {row:.1f}")
        placed.append((row, column))
        level = program.random.uniform(*BRIGHT_AMPLITUDE)
        program.spot(image, row, column, level, program.random.uniform(*BRIGHT_SIGMA))
    return placed


def cut_then_back_to_back(program):
    program.both_reset()
    length = 256
    height = 24
    program.config(bright_settings(length))

    # the last line of frame 0 is cut after 8 beats by the start of frame 1
    first = bright_image(program, 0x3110)
    for row in range(height - 1):
        program.line(first, row, 0, length // 2, user=row == 0)
    program.line(first, height - 1, 0, 8, last=False)

    # frames 1 to 4 back to back, three spots each
    for number in range(4):
        image = bright_image(program, 0x3111 + number)
        placed = scatter(program, image, height, length, 3, spacing=24, amplitude=BRIGHT_AMPLITUDE,
                         sigma=BRIGHT_SIGMA)
        if len(placed) != 3:
            raise ValueError(f"cut frame scene: {len(placed)} of 3 spots placed")
        program.frame(image, height, length)

    counts = {}
    for record in localizer.process(program.segment):
        counts[record.frame] = counts.get(record.frame, 0) + 1
    if counts != {1: 3, 2: 3, 3: 3, 4: 3}:
        raise ValueError(f"cut frame scene gives {counts} candidates per frame")
    program.checksum_check()
    program.drain(20000)


def shorter_lines_next(program):
    program.both_reset()
    program.config(bright_settings(256))
    wide = bright_image(program, 0x3120)
    program.frame(wide, 14, 256)

    # the packet and the next frame follow the last long line with no idle cycle
    program.config({localizer.REGISTER_LINE_LENGTH: 128})
    narrow = bright_image(program, 0x3121)
    rows = (5, 9, 13, 17, 21)
    bright_spots(program, narrow, [row + program.random.uniform(-0.25, 0.25) for row in rows], 128)
    program.frame(narrow, 26, 128)

    found = sorted(record.origin_row + detector.MARGIN for record in localizer.process(program.segment))
    if found != list(rows):
        raise ValueError(f"line length scene gives candidates in rows {found}")
    program.checksum_check()
    program.drain(20000)


def one_beat_lines(program):
    program.both_reset()
    length = 256
    program.config(bright_settings(length))
    image = bright_image(program, 0x3130)
    rows = (5, 8, 11, 14, 17, 20, 23)
    for index, row in enumerate(rows):
        column = 20 + index * 35 + program.random.uniform(-3.0, 3.0)
        program.spot(image, row + program.random.uniform(-0.2, 0.2), column, 20000, 1.2)

    # lines 12 to 14 carry one beat each, which closes three lines in three cycles
    for row in range(30):
        count = 1 if row in (12, 13, 14) else length // 2
        program.line(image, row, 0, count, user=row == 0)
    program.idle(2000)
    program.checksum_check()
    program.drain(20000, drops=True)


def random_short_lines(program):
    program.both_reset()
    length = 256
    height = 24
    program.config(bright_settings(length))
    for number in range(4):
        image = bright_image(program, 0x3140 + number)
        counts = [length // 2 if program.random.random() < 0.6 else program.random.randint(1, length // 2)
                  for _ in range(height)]

        # half the spots in rows of full lines, the rest anywhere
        full = [row for row in range(4, height - 4) if counts[row] == length // 2]
        rows = program.random.sample(full, min(4, len(full)))
        rows += [program.random.uniform(3.5, height - 4.5) for _ in range(4)]
        bright_spots(program, image, rows, length)
        for row, count in enumerate(counts):
            program.line(image, row, 0, count, user=row == 0)
    program.checksum_check()
    program.drain(30000, drops=True)


def full_rate_errors():
    # The framing and configuration runs give the detector idle cycles after
    # a short line, a cut line and an 8-pixel line. This run sends the same
    # cases at the full rate with no idle cycle, and every candidate must be
    # either received or counted as dropped.
    program = Program("full_rate_errors", 11)
    start(program, 200000)

    # short lines and a falling line length may hold the input
    program.allow_hold()
    length = 96
    height = 14
    program.config(settings(threshold=0x30, cap=4, length=length))

    short = program.image(0x3101, 100, 5)
    scatter(program, short, height, length, 3, spacing=9)
    for row in range(height):
        count = length // 2 - (3 if row in (4, 9) else 0)
        program.line(short, row, 0, count, user=row == 0)

    cut = program.image(0x3103, 100, 5)
    scatter(program, cut, height, length, 3, rows=(3.5, 7.5), spacing=9)
    for row in range(10):
        program.line(cut, row, 0, length // 2, user=row == 0)
    program.line(cut, 10, 0, 5, last=False)
    after = program.image(0x3104, 100, 5)
    scatter(program, after, height, length, 3, spacing=9)
    program.frame(after, height, length)

    clamp = program.image(0x3105, 100, 5)
    scatter(program, clamp, 16, 8, 1, rows=(6.0, 9.0), margin=3.4)
    program.config({localizer.REGISTER_LINE_LENGTH: 3})
    program.frame(clamp, 16, 8)
    program.idle(40)
    program.checksum_check()
    program.drain(20000, drops=True)

    # Isolated spots with every slot free must all be fitted once the
    # detector has caught up, and lines shorter than L may lose no candidate
    # without counting it.
    cut_then_back_to_back(program)
    shorter_lines_next(program)
    one_beat_lines(program)
    random_short_lines(program)
    frame_fall(program)
    program.finish()
    return program


# --------------------------------------------------------------------------
# Line lengths at the full rate
# --------------------------------------------------------------------------

# Every legal length up to 64 and two long ones, in rising order so that no
# start of frame lowers L.
STEADY_LENGTHS = list(range(8, 65, 4)) + [256, 1024]
STEADY_HEIGHT = 24
STEADY_FRAMES = 3


def steady_lengths(program):
    # lines of L pixels at the full rate, none of which may be held
    program.both_reset()
    flat = program.image(0x3200, 300, 0)
    program.emit(OP_RATE, RATE_OPEN)
    for length in STEADY_LENGTHS:
        program.config(bright_settings(length))
        for _ in range(STEADY_FRAMES):
            program.frame(flat, STEADY_HEIGHT, length)
    program.emit(OP_RATE, RATE_CLOSE)
    program.checksum_check()
    program.drain(2000)


def spot_rows(spots, height, length, base=300):
    """Pixels of noise-free spots (amplitude, x, y, sigma) on a flat image."""
    rows = []
    for row in range(height):
        values = []
        for column in range(length):
            signal = sum(amplitude * math.exp(-((column - x) ** 2 + (row - y) ** 2) / (2 * sigma * sigma))
                         for amplitude, x, y, sigma in spots)
            values.append(min(0xFFFF, int(round(base + signal))))
        rows.append(values)
    return rows


def exact_spots(program, image, spots, height, length, base=300):
    """Spots without noise, with every pixel that differs from base in a patch."""
    rows = spot_rows(spots, height, length, base)

    # square patches of the frame height side by side over the changed columns
    changed = sorted({column for values in rows for column, value in enumerate(values) if value != base})
    while changed:
        left = min(changed[0], length - height)
        program.patch(image, 0, left, [rows[i][left + j] for i in range(height) for j in range(height)])
        changed = [column for column in changed if column >= left + height]
    return rows


FALL_HEIGHT = 12
FALL_IDLE = 2000

# Row 8 is the last row that the passes of a 12-line frame judge. The middle
# spot peaks in row 9 and leaves candidates at columns 200 and 231 only.
FALL_SPOTS = ((14110, 199.88, 8.04, 1.27), (23728, 223.25, 9.18, 1.25), (15283, 230.90, 8.09, 1.33))
FALL_CANDIDATES = [(8, 200), (8, 231)]

# first line length and how many times shorter the next frame is
FALL_RATIOS = ((256, 8), (256, 32), (1024, 4), (1024, 16), (1024, 128))

# first line length and the length of the frames of one to four lines after it
TINY_LENGTHS = ((256, 8), (1024, 8), (1024, 32))


def random_fall_spots(program, length):
    """Two to four bright spots in rows 7 to 10 that give at least one candidate."""
    for _ in range(100):
        spots = []
        for _ in range(program.random.randint(2, 4)):
            spots.append((program.random.uniform(*BRIGHT_AMPLITUDE),
                          program.random.uniform(8.0, length - 9.0),
                          program.random.uniform(7.0, 10.0),
                          program.random.uniform(1.2, 1.4)))
        if detector.candidates(spot_rows(spots, FALL_HEIGHT, length), length, BRIGHT_THRESHOLD):
            return spots
    raise ValueError(f"{program.name}: no candidate in rows 7 to 10")


def fall_scene(program, flat, spots, length, frames):
    """A frame of long lines with spots near its end, then frames of (lines, length) with no idle cycle."""
    program.config(bright_settings(length))
    image = program.image(0, 300, 0)
    exact_spots(program, image, spots, FALL_HEIGHT, length)
    program.frame(image, FALL_HEIGHT, length)
    current = length
    for lines, short in frames:
        if short != current:
            program.config({localizer.REGISTER_LINE_LENGTH: short})
            current = short
        program.frame(flat, lines, short)
    program.idle(FALL_IDLE)
    program.checksum_check()
    return [(record.frame, record.origin_row + detector.MARGIN, record.origin_col + detector.MARGIN)
            for record in localizer.process(program.segment)]


def frame_fall(program):
    # The last passes of a frame of long lines still read its raw lines while
    # a frame of much shorter lines arrives. Its first four lines get no pass
    # and must not overwrite what those passes read.
    program.both_reset()
    flat = program.image(0x3300, 300, 0)

    # The second line of the next frame replaces the top row of both regions
    # of row 8 before either is read. Both expire, and nothing is fitted.
    found = fall_scene(program, flat, FALL_SPOTS, 256, [(20, 64)])
    if found != [(0, row, column) for row, column in FALL_CANDIDATES]:
        raise ValueError(f"falling length scene gives candidates {found}")
    program.drain(20000, drops=True)
    program.drops_check(len(FALL_CANDIDATES))

    # the same with random spots and lines 4 to 128 times shorter
    for length, ratio in FALL_RATIOS:
        program.both_reset()
        spots = random_fall_spots(program, length)
        fall_scene(program, flat, spots, length, [(20, length // ratio)])
        program.drain(20000, drops=True)

    # frames of one to four short lines after a frame of long lines
    for length, short in TINY_LENGTHS:
        program.both_reset()
        spots = random_fall_spots(program, length)
        frames = [(program.random.randint(1, 4), short) for _ in range(6)]
        fall_scene(program, flat, spots, length, frames)
        program.drain(20000, drops=True)


RUNS = [workload, full_lines, configuration, framing, detection, short_lines, back_pressure, resets, minimum_resets,
        sweep, tiles, full_rate_errors]


def main():
    OUTPUT.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        run().write()


if __name__ == "__main__":
    main()
