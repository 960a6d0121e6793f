# =============================================================================
# launceston_model.py  Bit-exact, cycle-exact reference model of Launceston-RMS
# =============================================================================

import argparse
import os
import sys
import time
from dataclasses import dataclass, field

# Keep the numerical libraries on one thread, since the model gains nothing from more
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np


# Block constants
LANES = 4
PIXEL_BITS = 10
PIXEL_MAX = (1 << PIXEL_BITS) - 1
HB_MIN = 32
LATENCY = 28
RESET_MIN = 4
RESET_ENTRY = 3
RESET_RECOVERY = 2
PERIOD_MAX = 65535
VIRTUAL_ROWS = 4
HEADER_CODE = 0xA5
NEVER = 1 << 62

# Colours
RED = 0
GREEN = 1
BLUE = 2
CFA_BLOCK = ((RED, GREEN), (GREEN, BLUE))

# Chroma modes
MODE_PASS = "pass"
MODE_GREEN = "green"
MODE_WEIGHTED = "weighted"

# Register map
ADDRESS_WIDTH = 0x01
ADDRESS_HEIGHT = 0x02
ADDRESS_CFA = 0x03
ADDRESS_SIM_LO = 0x04
ADDRESS_SIM_HI = 0x05
ADDRESS_WHITE = 0x06

WHITE_DEFAULT = PIXEL_MAX

DEFAULT_SIMILARITY = (15, 14, 13, 12, 10, 8, 6, 5, 4, 3, 2, 2, 1, 1, 0, 0)


# -----------------------------------------------------------------------------
# Colour filter arrays
# -----------------------------------------------------------------------------

def colour_phase(y, x, cfa):
    row_origin = (cfa >> 1) & 1
    column_origin = cfa & 1
    return ((y % 4) ^ (2 * row_origin), (x % 4) ^ (2 * column_origin))


def raw_colour_of_phase(phase_y, phase_x):
    return CFA_BLOCK[phase_y >> 1][phase_x >> 1]


def output_colour_of_phase(phase_y, phase_x):
    return CFA_BLOCK[phase_y & 1][phase_x & 1]


def raw_colour(y, x, cfa):
    return raw_colour_of_phase(*colour_phase(y, x, cfa))


def output_colour(y, x, cfa):
    return output_colour_of_phase(*colour_phase(y, x, cfa))


def chroma_mode(phase_y, phase_x):
    raw = raw_colour_of_phase(phase_y, phase_x)
    out = output_colour_of_phase(phase_y, phase_x)
    if raw == out:
        return MODE_PASS
    if out == GREEN:
        return MODE_GREEN
    return MODE_WEIGHTED


def sample_offsets(phase_y, phase_x):
    out = output_colour_of_phase(phase_y, phase_x)
    offsets = []
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            sample_y = (phase_y + dy) % 4
            sample_x = (phase_x + dx) % 4
            if raw_colour_of_phase(sample_y, sample_x) == out:
                offsets.append((dy, dx))

    # Nine candidates against eight read ports: the far corner is left out
    if len(offsets) == 9:
        offsets.remove((2, 2))
    return tuple(offsets)


# -----------------------------------------------------------------------------
# Border fill and tables
# -----------------------------------------------------------------------------

def fill_index(index, size):
    if index < 0:
        return 2
    if index >= size:
        return size - 3
    return index


def reciprocal(weight_sum):
    if weight_sum == 0:
        return 0
    return (32768 + weight_sum // 2) // weight_sum


RECIP = tuple(reciprocal(s) for s in range(121))


def similarity_from_registers(sim_lo, sim_hi):
    word = (sim_hi << 32) | sim_lo
    return tuple((word >> (4 * i)) & 15 for i in range(16))


def registers_from_similarity(table):
    word = 0
    for i, entry in enumerate(table):
        word |= (entry & 15) << (4 * i)
    return word & 0xFFFFFFFF, word >> 32


# -----------------------------------------------------------------------------
# Site formulas, one site at a time
# -----------------------------------------------------------------------------

def guide_blend(near_h, far_h, near_v, far_v):
    gradient_h = 3 * near_h + far_h
    gradient_v = 3 * near_v + far_v
    difference_h = abs(near_h - far_h)
    difference_v = abs(near_v - far_v)
    total = difference_h + difference_v
    if total == 0:
        weight = 4
    else:
        weight = sum(1 for k in range(1, 9) if 16 * difference_v >= (2 * k - 1) * total)
    return (weight * gradient_h + (8 - weight) * gradient_v + 4) >> 3


def guide_site(raw_at, y, x, cfa):
    centre = raw_at(y, x)
    if raw_colour(y, x, cfa) == GREEN:
        return 4 * centre
    if x & 1 == 0:
        near_h = raw_at(y, x - 1)
        far_h = raw_at(y, x + 2)
    else:
        near_h = raw_at(y, x + 1)
        far_h = raw_at(y, x - 2)
    if y & 1 == 0:
        near_v = raw_at(y - 1, x)
        far_v = raw_at(y + 2, x)
    else:
        near_v = raw_at(y + 1, x)
        far_v = raw_at(y - 2, x)
    return guide_blend(near_h, far_h, near_v, far_v)


def chroma_weighted(centre_guide, samples, similarity):
    weight_sum = 0
    numerator = 0
    for sample_raw, sample_guide in samples:
        difference = 4 * sample_raw - sample_guide
        index = min(abs(sample_guide - centre_guide) >> 5, 15)
        weight = similarity[index]
        weight_sum += weight
        numerator += weight * difference
    accumulator = centre_guide * 32768 + numerator * RECIP[weight_sum] + 65536
    return min(max(accumulator >> 17, 0), PIXEL_MAX)


def chroma_site(raw_at, guide_at, y, x, cfa, similarity, white=WHITE_DEFAULT):
    phase_y, phase_x = colour_phase(y, x, cfa)
    mode = chroma_mode(phase_y, phase_x)
    if mode == MODE_PASS:
        value = raw_at(y, x)
    elif mode == MODE_GREEN:
        value = (guide_at(y, x) + 2) >> 2
    else:
        samples = [(raw_at(y + dy, x + dx), guide_at(y + dy, x + dx))
                   for dy, dx in sample_offsets(phase_y, phase_x)]
        value = chroma_weighted(guide_at(y, x), samples, similarity)
    return min(value, white)


def remosaic_reference(raw, cfa=0, similarity=DEFAULT_SIMILARITY, white=WHITE_DEFAULT):
    """Site-by-site model of a whole frame, used to cross-check the row model."""
    height, width = raw.shape

    def raw_at(y, x):
        return int(raw[fill_index(y, height), fill_index(x, width)])

    guide = np.zeros((height, width), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            guide[y, x] = guide_site(raw_at, y, x, cfa)

    def guide_at(y, x):
        return int(guide[fill_index(y, height), fill_index(x, width)])

    out = np.zeros((height, width), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            out[y, x] = chroma_site(raw_at, guide_at, y, x, cfa, similarity, white)
    return guide, out


# -----------------------------------------------------------------------------
# Frame computation (vectorized over rows)
# -----------------------------------------------------------------------------

class FrameImage:
    """Raw rows of one frame, with guide and output rows computed on demand."""

    def __init__(self, width, height, cfa=0, similarity=DEFAULT_SIMILARITY, white=WHITE_DEFAULT):
        self.width = width
        self.height = height
        self.cfa = cfa
        self.similarity = np.array(similarity, dtype=np.int64)
        self.white = white
        self.rows = {}
        self.guide_rows = {}
        self.output_rows = {}
        self.zero_row = np.zeros(width, dtype=np.int64)
        column = np.arange(-2, width + 2)
        self.column_map = np.where(column < 0, 2, np.where(column >= width, width - 3, column))
        self.columns = np.arange(width)
        self.statistics = {"weighted": 0, "zero_weight": 0, "clamp_low": 0,
                           "clamp_high": 0, "flat_guide": 0, "clip_pass": 0,
                           "clip_green": 0, "clip_weighted": 0}

    def set_row(self, y, pixels):
        self.rows[y] = np.asarray(pixels, dtype=np.int64)

    def raw_padded(self, y):
        return self.rows.get(fill_index(y, self.height), self.zero_row)[self.column_map]

    def guide_padded(self, y):
        return self.guide_row(fill_index(y, self.height))[self.column_map]

    def guide_row(self, y):
        if y in self.guide_rows:
            return self.guide_rows[y]
        x = self.columns
        rows = {d: self.raw_padded(y + d) for d in range(-2, 3)}
        centre_row = rows[0]
        centre = centre_row[x + 2]

        # Site classes
        row_bit = ((y >> 1) & 1) ^ ((self.cfa >> 1) & 1)
        column_bit = ((x >> 1) & 1) ^ (self.cfa & 1)
        green = column_bit != row_bit
        odd_column = (x & 1) == 1

        # Horizontal and vertical neighbours
        near_h = np.where(odd_column, centre_row[x + 3], centre_row[x + 1])
        far_h = np.where(odd_column, centre_row[x], centre_row[x + 4])
        if y & 1:
            near_v = rows[1][x + 2]
            far_v = rows[-2][x + 2]
        else:
            near_v = rows[-1][x + 2]
            far_v = rows[2][x + 2]

        # Inverse-gradient blend
        gradient_h = 3 * near_h + far_h
        gradient_v = 3 * near_v + far_v
        difference_h = np.abs(near_h - far_h)
        difference_v = np.abs(near_v - far_v)
        total = difference_h + difference_v
        weight = np.zeros(self.width, dtype=np.int64)
        for k in range(1, 9):
            weight += (16 * difference_v >= (2 * k - 1) * total)
        weight = np.where(total == 0, 4, weight)
        blend = (weight * gradient_h + (8 - weight) * gradient_v + 4) >> 3

        guide = np.where(green, 4 * centre, blend)
        self.statistics["flat_guide"] += int(np.count_nonzero(~green & (total == 0)))
        self.guide_rows[y] = guide
        return guide

    def output_row(self, y):
        if y in self.output_rows:
            return self.output_rows[y]
        raw = {d: self.raw_padded(y + d) for d in range(-2, 3)}
        guide = {d: self.guide_padded(y + d) for d in range(-2, 3)}
        x = self.columns
        phase_x = (x % 4) ^ (2 * (self.cfa & 1))
        phase_y = (y % 4) ^ (2 * ((self.cfa >> 1) & 1))
        out = np.zeros(self.width, dtype=np.int64)

        for column_phase in range(4):
            sites = x[phase_x == column_phase] + 2
            mode = chroma_mode(phase_y, column_phase)
            if mode == MODE_PASS:
                out[sites - 2] = raw[0][sites]
                continue
            centre_guide = guide[0][sites]
            if mode == MODE_GREEN:
                out[sites - 2] = (centre_guide + 2) >> 2
                continue

            # Similarity-weighted mean of colour minus guide
            weight_sum = np.zeros(len(sites), dtype=np.int64)
            numerator = np.zeros(len(sites), dtype=np.int64)
            for dy, dx in sample_offsets(phase_y, column_phase):
                sample_raw = raw[dy][sites + dx]
                sample_guide = guide[dy][sites + dx]
                index = np.minimum(np.abs(sample_guide - centre_guide) >> 5, 15)
                weight = self.similarity[index]
                weight_sum += weight
                numerator += weight * (4 * sample_raw - sample_guide)
            accumulator = centre_guide * 32768 + numerator * np.take(RECIP, weight_sum) + 65536
            value = accumulator >> 17
            out[sites - 2] = np.clip(value, 0, PIXEL_MAX)

            self.statistics["weighted"] += len(sites)
            self.statistics["zero_weight"] += int(np.count_nonzero(weight_sum == 0))
            self.statistics["clamp_low"] += int(np.count_nonzero(value < 0))
            self.statistics["clamp_high"] += int(np.count_nonzero(value > PIXEL_MAX))

        # White-level clip, after the clamp
        for column_phase in range(4):
            mode = chroma_mode(phase_y, column_phase)
            above = out[phase_x == column_phase] > self.white
            self.statistics["clip_" + mode] += int(np.count_nonzero(above))
        out = np.minimum(out, self.white)

        self.output_rows[y] = out
        return out


def guide_frame(raw, cfa=0):
    height, width = raw.shape
    image = FrameImage(width, height, cfa)
    for y in range(height):
        image.set_row(y, raw[y])
    return np.array([image.guide_row(y) for y in range(height)])


def remosaic(raw, cfa=0, similarity=DEFAULT_SIMILARITY, white=WHITE_DEFAULT):
    height, width = raw.shape
    image = FrameImage(width, height, cfa, similarity, white)
    for y in range(height):
        image.set_row(y, raw[y])
    return np.array([image.output_row(y) for y in range(height)])


# -----------------------------------------------------------------------------
# Configuration registers
# -----------------------------------------------------------------------------

@dataclass
class Registers:
    width: int = 2040
    height: int = 6144
    cfa: int = 0
    sim_lo: int = registers_from_similarity(DEFAULT_SIMILARITY)[0]
    sim_hi: int = registers_from_similarity(DEFAULT_SIMILARITY)[1]
    white: int = WHITE_DEFAULT

    def write(self, address, value):
        if address == ADDRESS_WIDTH:
            self.width = min(max(value & 0xFFF, 16), 2048)
        elif address == ADDRESS_HEIGHT:
            self.height = min(max(value & 0x3FFF, 8), 16380) & ~3
        elif address == ADDRESS_CFA:
            self.cfa = value & 3
        elif address == ADDRESS_SIM_LO:
            self.sim_lo = value & 0xFFFFFFFF
        elif address == ADDRESS_SIM_HI:
            self.sim_hi = value & 0xFFFFFFFF
        elif address == ADDRESS_WHITE:
            self.white = value & PIXEL_MAX
        else:
            return False
        return True

    def copy(self):
        return Registers(self.width, self.height, self.cfa, self.sim_lo, self.sim_hi, self.white)

    @property
    def similarity(self):
        return similarity_from_registers(self.sim_lo, self.sim_hi)


# -----------------------------------------------------------------------------
# Stream model
# -----------------------------------------------------------------------------

@dataclass
class Beat:
    rst_n: int = 1
    valid: int = 0
    sof: int = 0
    sol: int = 0
    data: int = 0


@dataclass
class Frame:
    number: int
    start: int
    config: Registers
    image: FrameImage
    row_starts: list = field(default_factory=list)
    flush: list = field(default_factory=list)


@dataclass
class OutputRow:
    frame: Frame
    row: int
    start: int
    cut: int


@dataclass
class StreamResult:
    edges: int
    check: np.ndarray
    valid: np.ndarray
    sof: np.ndarray
    sol: np.ndarray
    data: np.ndarray
    events: list
    frames: list
    output_rows: list


class StreamModel:
    """Edge-by-edge model of the row engine, packet decoder and reset path."""

    def __init__(self):
        self.events = []
        self.frames = []
        self.output_rows = []
        self.first_reset = None
        self.in_reset = False
        self.clear()

    def clear(self):
        self.shadow = Registers()
        self.active = Registers()
        self.previous_start = None
        self.frame = None
        self.row_start = None
        self.row_index = None
        self.packet_remaining = 0

    def log(self, edge, kind, **detail):
        self.events.append((edge, kind, detail))

    def start_row(self, edge, row, virtual):
        frame = self.frame
        self.previous_start = edge
        frame.row_starts.append(edge)
        if not virtual:
            self.row_start = edge
            self.row_index = row
            frame.image.set_row(row, np.zeros(frame.image.width, dtype=np.int64))
        if row >= VIRTUAL_ROWS:
            self.output_rows.append(OutputRow(frame, row - VIRTUAL_ROWS, edge + LATENCY, NEVER))
        if row == frame.config.height - 1:
            period = min(edge - frame.row_starts[-2], PERIOD_MAX)
            frame.flush = [edge + k * period for k in range(1, VIRTUAL_ROWS + 1)]
            self.log(edge, "flush", period=period)

    def reset_edge(self, edge):
        # Outputs presented up to two edges after the first dropped beat are as without reset
        if not self.in_reset:
            self.log(edge, "reset")
            cut = edge + 2
            for output_row in self.output_rows:
                output_row.cut = min(output_row.cut, cut)
        self.in_reset = True
        self.clear()

    def row_start_beat(self, edge, beat):
        guard = (self.previous_start is None
                 or edge - self.previous_start >= self.active.width + HB_MIN)
        if not guard:
            self.log(edge, "row_drop", reason="guard", sof=beat.sof)
            return
        if beat.sof:
            if self.frame is not None and self.frame.flush:
                self.log(edge, "abandon", frame=self.frame.number, state="flush")
            elif self.frame is not None and len(self.frame.row_starts) < self.frame.config.height:
                self.log(edge, "abandon", frame=self.frame.number, state="frame")
            self.active = self.shadow.copy()
            config = self.active
            image = FrameImage(config.width * LANES, config.height, config.cfa, config.similarity,
                               config.white)
            self.frame = Frame(len(self.frames), edge, config, image)
            self.frames.append(self.frame)
            self.log(edge, "frame_start", frame=self.frame.number, width=config.width,
                     height=config.height, cfa=config.cfa, white=config.white)
            self.start_row(edge, 0, False)
            return
        frame = self.frame
        if frame is None or len(frame.row_starts) >= frame.config.height:
            self.log(edge, "row_drop", reason="outside frame", sof=0)
            return
        row = len(frame.row_starts)
        self.log(edge, "row_start", frame=frame.number, row=row)
        self.start_row(edge, row, False)

    def step(self, edge, beat, reset_sample):
        # Beats are taken one edge after sampling, under the reset sampled two edges earlier
        if reset_sample == 0:
            self.reset_edge(edge)
            return
        if self.in_reset:
            self.log(edge, "release")
        self.in_reset = False

        # Virtual rows of the flush come before the beat of the same edge
        frame = self.frame
        if frame is not None and frame.flush and frame.flush[0] == edge:
            frame.flush.pop(0)
            row = len(frame.row_starts)
            self.log(edge, "virtual_row", frame=frame.number, row=row)
            self.start_row(edge, row, True)

        # Row slots
        if self.row_start is not None and edge < self.row_start + self.active.width:
            self.take_group(edge, beat)
            return
        self.row_start = None

        # Open packet
        if self.packet_remaining:
            if beat.valid and not beat.sof and not beat.sol:
                address = (beat.data >> 32) & 0xFF
                value = beat.data & 0xFFFFFFFF
                known = self.shadow.write(address, value)
                self.log(edge, "write", address=address, value=value, known=known)
                self.packet_remaining -= 1
                return
            self.log(edge, "packet_cut", remaining=self.packet_remaining)
            self.packet_remaining = 0

        if not beat.valid:
            return

        # Header beat
        if beat.sof and not beat.sol:
            code = (beat.data >> 32) & 0xFF
            if code == HEADER_CODE:
                self.packet_remaining = beat.data & 15
                self.log(edge, "header", count=self.packet_remaining)
            else:
                self.log(edge, "header_drop", code=code)
            return

        if beat.sol:
            self.row_start_beat(edge, beat)
            if self.row_start == edge:
                self.take_group(edge, beat)

    def take_group(self, edge, beat):
        if beat.valid:
            group = edge - self.row_start
            pixels = [(beat.data >> (PIXEL_BITS * lane)) & PIXEL_MAX for lane in range(LANES)]
            self.frame.image.rows[self.row_index][4 * group:4 * group + 4] = pixels

    def run(self, beats):
        edges = len(beats)
        self.first_reset = next((e for e, beat in enumerate(beats) if beat.rst_n == 0), None)
        for edge in range(edges):
            reset_sample = beats[edge - RESET_RECOVERY].rst_n if edge >= RESET_RECOVERY else 0
            self.step(edge, beats[edge], reset_sample)
        return self.expect(edges)

    def expect(self, edges):
        check = np.ones(edges, dtype=np.int64)
        start = edges if self.first_reset is None else self.first_reset + RESET_ENTRY + 1
        check[:min(start, edges)] = 0
        valid = np.zeros(edges, dtype=np.int64)
        sof = np.zeros(edges, dtype=np.int64)
        sol = np.zeros(edges, dtype=np.int64)
        data = np.zeros(edges, dtype=np.int64)
        shifts = PIXEL_BITS * np.arange(LANES)

        for output_row in self.output_rows:
            frame = output_row.frame
            groups = frame.config.width
            end = min(output_row.start + groups, output_row.cut, edges)
            if end <= output_row.start:
                continue
            pixels = frame.image.output_row(output_row.row)
            words = (pixels.reshape(groups, LANES) << shifts).sum(axis=1)
            count = end - output_row.start
            valid[output_row.start:end] = 1
            data[output_row.start:end] = words[:count]
            sol[output_row.start] = 1
            sof[output_row.start] = 1 if output_row.row == 0 else 0

        return StreamResult(edges, check, valid, sof, sol, data, self.events,
                            self.frames, self.output_rows)


def simulate(beats):
    return StreamModel().run(beats)


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

END_MARKER = 1 << 47
GENERATED_LINE = "// Generated by model/gen_cases.py. Do not edit."


def pack_stimulus(beat):
    return ((beat.rst_n << 44) | (beat.valid << 43) | (beat.sof << 42) | (beat.sol << 41)
            | (beat.data & ((1 << 40) - 1)))


def unpack_stimulus(word):
    return Beat((word >> 44) & 1, (word >> 43) & 1, (word >> 42) & 1, (word >> 41) & 1,
                word & ((1 << 40) - 1))


def expect_words(result):
    return ((result.check << 44) | (result.valid << 43) | (result.sof << 42)
            | (result.sol << 41) | result.data)


def write_hex(path, words, heading=GENERATED_LINE):
    with open(path, "w") as handle:
        handle.write(heading + "\n")
        for word in words:
            handle.write("%012x\n" % word)
        handle.write("%012x\n" % END_MARKER)


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if not words or words[-1] != END_MARKER:
        raise ValueError("%s: missing end marker" % path)
    return words[:-1]


def read_stimulus(path):
    return [unpack_stimulus(word) for word in read_hex(path)]


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main(arguments=None):
    parser = argparse.ArgumentParser(description="Run the stream model on a stimulus file.")
    parser.add_argument("stimulus", help="NAME.stim.hex")
    parser.add_argument("--expect", help="write the expected outputs to this file")
    parser.add_argument("--compare", help="compare against this expect file")
    options = parser.parse_args(arguments)

    started = time.perf_counter()
    beats = read_stimulus(options.stimulus)
    result = simulate(beats)
    words = expect_words(result)
    elapsed = time.perf_counter() - started
    print("%s: %d edges, %d output beats, %d frames, %.2f s"
          % (options.stimulus, result.edges, int(result.valid.sum()), len(result.frames), elapsed))

    if options.expect:
        write_hex(options.expect, (int(w) for w in words))
    if options.compare:
        reference = read_hex(options.compare)
        if len(reference) != len(words):
            print("MISMATCH: %d lines against %d" % (len(words), len(reference)))
            return 1
        for edge, (mine, theirs) in enumerate(zip(words, reference)):
            if int(mine) != theirs:
                print("MISMATCH at edge %d: %012x against %012x" % (edge, int(mine), theirs))
                return 1
        print("MATCH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
