# ==========================================================================
# localizer.py : frame stream, configuration and spot records
# ==========================================================================

from dataclasses import dataclass, field

from model import detector
from model.fit import fit_spot, starting_estimates

# --------------------------------------------------------------------------
# Configuration registers
# --------------------------------------------------------------------------

REGISTER_THRESHOLD = 0
REGISTER_CAP = 1
REGISTER_WIDTH = 2
REGISTER_LINE_LENGTH = 3

REGISTER_MASKS = {
    REGISTER_THRESHOLD: 0xFFFF,
    REGISTER_CAP: 0x3F,
    REGISTER_WIDTH: 0xFFFF,
    REGISTER_LINE_LENGTH: 0x7FF,
}

RESET_VALUES = {
    REGISTER_THRESHOLD: 0x0200,
    REGISTER_CAP: 10,
    REGISTER_WIDTH: 0x0140,
    REGISTER_LINE_LENGTH: 1024,
}


def effective_line_length(value):
    return max(8, min(1024, value)) & ~3


@dataclass
class Settings:
    threshold: int
    cap: int
    width: int
    line_length: int

    @classmethod
    def from_registers(cls, registers):
        return cls(
            threshold=registers[REGISTER_THRESHOLD],
            cap=registers[REGISTER_CAP],
            width=registers[REGISTER_WIDTH],
            line_length=effective_line_length(registers[REGISTER_LINE_LENGTH]),
        )


# --------------------------------------------------------------------------
# Frames
# --------------------------------------------------------------------------

@dataclass
class Frame:
    number: int
    settings: Settings
    rows: list = field(default_factory=list)


def split_frames(beats):
    """Turn beats (tdata, tuser, tlast, tid) into complete frames."""
    pending = dict(RESET_VALUES)
    shadow = dict(RESET_VALUES)
    frames = []
    frame = None
    line = None
    number = -1

    def close_line():
        nonlocal line
        if frame is not None and line is not None:
            length = frame.settings.line_length
            frame.rows.append(line[:length] + [0] * max(0, length - len(line)))
        line = None

    for beat in beats:
        data, user, last, identifier = (int(value) for value in beat)

        # configuration beat
        if identifier & 1:
            address = (data >> 28) & 0xF
            if address in REGISTER_MASKS:
                pending[address] = data & REGISTER_MASKS[address]
            if last & 1:
                shadow = dict(pending)
            continue

        # start of frame ends any line and frame in progress
        if user & 1:
            if line is not None:
                close_line()
            number = (number + 1) & 0xFFFF
            frame = Frame(number, Settings.from_registers(shadow))
            frames.append(frame)
            line = []

        if frame is None:
            continue
        if line is None:
            line = []
        line.append(data & 0xFFFF)
        line.append((data >> 16) & 0xFFFF)
        if last & 1:
            close_line()

    # a line still open at the end of the input never completed
    return frames


# --------------------------------------------------------------------------
# Records
# --------------------------------------------------------------------------

@dataclass
class Record:
    frame: int
    origin_col: int
    origin_row: int
    x: int
    y: int
    width: int
    crb_x: int
    crb_y: int
    amplitude: int
    background: int
    iterations: int
    status: int
    start_amplitude: int = 0
    start_background: int = 0
    cap: int = 0
    start_width: int = 0
    fit: object = None


def process(beats, lanes=3):
    """Expected records of every candidate, frame by frame, in raster order."""
    records = []
    for frame in split_frames(beats):
        settings = frame.settings
        for row, column in detector.candidates(frame.rows, settings.line_length, settings.threshold):
            pixels = detector.region(frame.rows, row, column)
            amplitude, background = starting_estimates(pixels)
            result = fit_spot(pixels, amplitude, background, settings.cap, settings.width, lanes)
            records.append(Record(
                frame=frame.number,
                origin_col=column - detector.MARGIN,
                origin_row=(row - detector.MARGIN) & 0x3FF,
                x=result.x,
                y=result.y,
                width=result.width,
                crb_x=result.crb_x,
                crb_y=result.crb_y,
                amplitude=result.amplitude,
                background=result.background,
                iterations=result.iterations,
                status=result.status,
                start_amplitude=amplitude,
                start_background=background,
                cap=settings.cap,
                start_width=settings.width,
                fit=result,
            ))
    return records


def pack_record(record, tile=0, slot=0, longest_iteration=0):
    """The three 64-bit beats of a record, beat 0 first."""
    beat0 = (
        (record.frame & 0xFFFF)
        | (record.origin_col & 0x3FF) << 16
        | (record.origin_row & 0x3FF) << 26
        | (record.iterations & 0x3F) << 36
        | (record.status & 0xF) << 42
        | (tile & 0x3) << 46
        | (slot & 0x7) << 48
        | (min(longest_iteration, 511) & 0x1FF) << 51
    )
    beat1 = (
        (record.x & 0xFFFF)
        | (record.y & 0xFFFF) << 16
        | (record.width & 0xFFFF) << 32
        | (record.crb_x & 0xFFFF) << 48
    )
    beat2 = (
        (record.crb_y & 0xFFFF)
        | (record.amplitude & 0xFFFFF) << 16
        | (record.background & 0xFFFFF) << 36
    )
    return [beat0, beat1, beat2]


def unpack_record(beats):
    """Fields of a record from its three beats, as a dictionary."""
    beat0, beat1, beat2 = beats
    return {
        "frame": beat0 & 0xFFFF,
        "origin_col": (beat0 >> 16) & 0x3FF,
        "origin_row": (beat0 >> 26) & 0x3FF,
        "iterations": (beat0 >> 36) & 0x3F,
        "status": (beat0 >> 42) & 0xF,
        "tile": (beat0 >> 46) & 0x3,
        "slot": (beat0 >> 48) & 0x7,
        "longest_iteration": (beat0 >> 51) & 0x1FF,
        "x": beat1 & 0xFFFF,
        "y": (beat1 >> 16) & 0xFFFF,
        "width": (beat1 >> 32) & 0xFFFF,
        "crb_x": (beat1 >> 48) & 0xFFFF,
        "crb_y": beat2 & 0xFFFF,
        "amplitude": (beat2 >> 16) & 0xFFFFF,
        "background": (beat2 >> 36) & 0xFFFFF,
    }


# --------------------------------------------------------------------------
# Stream builders
# --------------------------------------------------------------------------

def config_beats(values):
    """One configuration packet from {address: value}, last beat flagged."""
    items = list(values.items())
    return [((address & 0xF) << 28 | (value & 0xFFFF), 0, int(index == len(items) - 1), 1)
            for index, (address, value) in enumerate(items)]


def frame_beats(rows):
    """Pixel beats of one frame, start of frame on the first beat."""
    beats = []
    for row_index, row in enumerate(rows):
        for column in range(0, len(row), 2):
            data = (row[column] & 0xFFFF) | (row[column + 1] & 0xFFFF) << 16
            beats.append((data, int(row_index == 0 and column == 0), int(column + 2 >= len(row)), 0))
    return beats
