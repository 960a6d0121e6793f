# =============================================================================
# gen_cases.py  Stimulus and expected outputs of the bench runs
# =============================================================================

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import launceston_model as model
import numpy as np
from launceston_model import (ADDRESS_CFA, ADDRESS_HEIGHT, ADDRESS_SIM_HI, ADDRESS_SIM_LO,
                              ADDRESS_WHITE, ADDRESS_WIDTH, HB_MIN, HEADER_CODE, LANES, Beat)


DEFAULT_SIM_LO, DEFAULT_SIM_HI = model.registers_from_similarity(model.DEFAULT_SIMILARITY)
RUNS = ("workload", "borders", "blanking", "packets", "reset", "gaps", "random",
        "reset_rows", "reset_flush", "reset_release", "reset_start", "white_level")
EDGE_BUDGET = {"workload": 30000, "white_level": 6000}
EDGE_BUDGET_OTHER = 15000


# -----------------------------------------------------------------------------
# Scenes
# -----------------------------------------------------------------------------

def scene(rng, height, width, style):
    if style == "random":
        return rng.integers(0, 1024, (height, width))

    if style == "extreme":
        blocks = rng.integers(0, 2, (height // 2 + 1, width // 2 + 1)) * 1023
        image = np.kron(blocks, np.ones((2, 2), dtype=np.int64))[:height, :width]
        flips = rng.random((height, width)) < 0.15
        return np.where(flips, 1023 - image, image)

    if style == "flat":
        level = rng.integers(0, 1024, (height // 4 + 1, width // 8 + 1))
        return np.kron(level, np.ones((4, 8), dtype=np.int64))[:height, :width]

    # Smooth scene with per-colour gains, a few edges and noise
    y = np.arange(height)[:, None]
    x = np.arange(width)[None, :]
    base = 300 + 250 * np.sin(x / (37.0 + rng.random() * 40)) * np.cos(y / 5.0 + rng.random())
    base = base + 200 * ((x // 97 + y // 3) % 2)
    gain = np.array([[1.6, 1.0], [1.0, 0.7]])
    colour_gain = gain[(y >> 1) & 1, (x >> 1) & 1]
    noise = rng.normal(0, 12, (height, width))
    return np.clip(np.rint(base * colour_gain + noise), 0, 1023).astype(np.int64)


def random_similarity(rng):
    table = sorted(rng.integers(0, 16, 16).tolist(), reverse=True)
    return model.registers_from_similarity(table)


# -----------------------------------------------------------------------------
# Stimulus builder
# -----------------------------------------------------------------------------

class Stimulus:
    def __init__(self, name, seed, noise=True):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.noise = noise
        self.beats = []
        self.expected = []
        self.refused = []
        self.default_table = []
        self.checks = []

    @property
    def edge(self):
        return len(self.beats)

    def put(self, valid=0, sof=0, sol=0, data=0, rst_n=1):
        self.beats.append(Beat(rst_n, valid, sof, sol, int(data)))

    def filler(self, rst_n=1):
        # Flags and data of a cycle without a beat are random, since they must be ignored
        if self.noise:
            flags = int(self.rng.integers(0, 4))
            data = int(self.rng.integers(0, 1 << 40))
            self.put(0, flags >> 1, flags & 1, data, rst_n)
        else:
            self.put(rst_n=rst_n)

    def idle(self, count):
        for _ in range(count):
            self.filler()

    def idle_until(self, edge):
        if edge < self.edge:
            raise ValueError("%s: edge %d already passed (%d)" % (self.name, edge, self.edge))
        self.idle(edge - self.edge)

    def reset(self, count, beats=None):
        for i in range(count):
            if beats is not None:
                beat = beats[i]
                self.put(beat.valid, beat.sof, beat.sol, beat.data, rst_n=0)
            else:
                self.filler(rst_n=0)

    def hold_reset(self, edge, count=model.RESET_MIN):
        """Pulls rst_n low from edge on, over beats already sent and filler after them."""
        if self.edge < edge + count:
            self.idle_until(edge + count)
        for i in range(edge, edge + count):
            beat = self.beats[i]
            self.beats[i] = Beat(0, beat.valid, beat.sof, beat.sol, beat.data)
        self.expect(edge + model.RESET_RECOVERY, "reset")
        self.expect(edge + count + model.RESET_RECOVERY, "release")
        return edge + count

    def expect(self, edge, kind, **detail):
        self.expected.append((edge, kind, detail))

    def refuse(self, edge, kind):
        self.refused.append((edge, kind))

    def after(self, check, *arguments):
        """Runs check(name, result, *arguments) on the model's result."""
        self.checks.append((check, arguments))

    # Packets
    def header(self, count, code=HEADER_CODE):
        self.put(1, 1, 0, (code << 32) | (int(self.rng.integers(0, 1 << 28)) << 4) | count)

    def payload(self, address, value):
        self.put(1, 0, 0, (address << 32) | (value & 0xFFFFFFFF))

    def packet(self, writes):
        self.header(len(writes))
        for address, value in writes:
            self.payload(address, value)

    def configure(self, width, height, cfa, similarity=(DEFAULT_SIM_LO, DEFAULT_SIM_HI)):
        self.packet([(ADDRESS_WIDTH, width), (ADDRESS_HEIGHT, height), (ADDRESS_CFA, cfa),
                     (ADDRESS_SIM_LO, similarity[0]), (ADDRESS_SIM_HI, similarity[1])])

    # Rows
    def row(self, pixels, start, sof=False, gaps=(), length=None, overrides=None):
        """Sends one row from edge start, with no beat in the slots listed in gaps."""
        self.idle_until(start)
        groups = len(pixels) // LANES
        words = (np.asarray(pixels).reshape(groups, LANES)
                 << (10 * np.arange(LANES))).sum(axis=1)
        length = groups if length is None else length
        gaps = set(gaps)
        overrides = overrides or {}
        for slot in range(length):
            if slot in overrides:
                self.put(*overrides[slot])
            elif slot in gaps and slot > 0:
                self.filler()
            elif slot < groups:
                self.put(1, int(sof and slot == 0), int(slot == 0), int(words[slot]))
            else:
                self.put(1, 0, 0, int(self.rng.integers(0, 1 << 32)))
        return start

    def frame(self, image, start, blanking, row_options=None, virtual_rows=4, packets=None):
        """Sends a frame in which row r + 1 starts blanking[r] edges after the slots of row r.

        packets maps a row to the writes of a packet sent two edges after its slots.
        """
        height, width = image.shape
        groups = width // LANES
        row_options = row_options or {}
        packets = packets or {}
        starts = []
        edge = start
        for r in range(height):
            options = row_options.get(r, {})
            self.row(image[r], edge, sof=(r == 0), **options)
            starts.append(edge)
            if r in packets:
                self.idle(2)
                header = self.edge
                self.packet(packets[r])
                for i, (address, value) in enumerate(packets[r]):
                    self.expect(header + 1 + i, "write", address=address, value=value & 0xFFFFFFFF)
            if r < height - 1:
                edge += groups + blanking[r]
        period = starts[-1] - starts[-2]
        self.expect(starts[0], "frame_start", width=groups, height=height)
        for r in range(1, height):
            self.expect(starts[r], "row_start", row=r)
        for k in range(1, virtual_rows + 1):
            self.expect(starts[-1] + k * period, "virtual_row", row=height - 1 + k)
        end = starts[-1] + 4 * period + groups + HB_MIN
        return starts, period, end


def uniform_blanking(height, value):
    return [value] * (height - 1)


def check_events(stimulus, result):
    seen = {}
    for edge, kind, detail in result.events:
        seen.setdefault((edge, kind), []).append(detail)
    for edge, kind in stimulus.refused:
        if (edge, kind) in seen:
            raise AssertionError("%s: %s at edge %d, which must not be taken"
                                 % (stimulus.name, kind, edge))
    for edge in stimulus.default_table:
        frame = next((f for f in result.frames if f.start == edge), None)
        if frame is None or (frame.config.sim_lo, frame.config.sim_hi) != (DEFAULT_SIM_LO, DEFAULT_SIM_HI):
            raise AssertionError("%s: frame at edge %d without the default similarity table"
                                 % (stimulus.name, edge))
    for edge, kind, detail in stimulus.expected:
        found = seen.get((edge, kind))
        if not found or not any(all(d.get(k) == v for k, v in detail.items()) for d in found):
            raise AssertionError("%s: expected %s %s at edge %d, events there: %s"
                                 % (stimulus.name, kind, detail, edge,
                                    [(k, d) for (e, k), ds in seen.items() if e == edge for d in ds]))


def check_reset_length(stimulus):
    # The specification makes no claim for a reset shorter than its minimum
    low = 0
    for edge, beat in enumerate(stimulus.beats + [Beat(1)]):
        if beat.rst_n == 0:
            low += 1
            continue
        if 0 < low < model.RESET_MIN:
            raise AssertionError("%s: reset of %d samples ending at edge %d, under RESET_MIN = %d"
                                 % (stimulus.name, low, edge, model.RESET_MIN))
        low = 0


def start_run(name, seed, noise=True):
    stimulus = Stimulus(name, seed, noise)
    stimulus.reset(8)
    stimulus.idle(4)
    return stimulus


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_workload():
    s = start_run("workload", 1, noise=False)
    s.packet([(ADDRESS_HEIGHT, 8)])
    image = scene(s.rng, 8, 8160, "smooth")
    starts, period, end = s.frame(image, 20, uniform_blanking(8, 120))
    s.idle_until(end + 8)
    return s


def run_borders():
    s = start_run("borders", 2)
    cases = [(0, 16, 8, "random"), (1, 17, 8, "random"), (2, 20, 12, "random"),
             (3, 24, 8, "random"), (0, 24, 8, "extreme"), (1, 21, 8, "smooth"),
             (2, 16, 8, "extreme"), (3, 19, 12, "flat"), (1, 23, 8, "extreme"),
             (3, 18, 8, "smooth")]
    start = s.edge + 12
    for index, (cfa, groups, height, style) in enumerate(cases):
        similarity = random_similarity(s.rng) if index % 3 == 2 else (DEFAULT_SIM_LO, DEFAULT_SIM_HI)
        s.idle_until(start - 12)
        s.configure(groups, height, cfa, similarity)
        image = scene(s.rng, height, 4 * groups, style)
        blanking = s.rng.integers(HB_MIN, HB_MIN + 16, height - 1).tolist()
        starts, period, end = s.frame(image, start, blanking)
        start = end + int(s.rng.integers(12, 20))
    s.idle_until(start)
    return s


def run_blanking():
    s = start_run("blanking", 3)
    cases = [
        (0, 16, 12, [32, 33, 34, 35, 36, 37, 38, 39, 40, 47, 64], 0),
        (1, 21, 8, [39, 38, 37, 36, 35, 34, 33], 0),
        (2, 17, 8, [32] * 7, 0),
        (3, 24, 8, [100, 301, 45, 58, 71, 32, 200], 5),
        (0, 19, 16, [32, 39, 33, 38, 34, 37, 35, 36, 36, 35, 37, 34, 38, 33, 39], 3),
        (2, 23, 8, [41, 42, 43, 44, 45, 46, 47], 7),
        (1, 16, 8, [48, 32, 56, 32, 64, 32, 32], 1),
    ]
    s.configure(cases[0][1], cases[0][2], cases[0][0])
    start = s.edge + 4
    for index, (cfa, groups, height, blanking, extra) in enumerate(cases):
        image = scene(s.rng, height, 4 * groups, "smooth" if index % 2 else "random")
        starts, period, end = s.frame(image, start, blanking)

        # Next configuration during the flush, then a start one edge early
        if index + 1 < len(cases):
            cfa, groups, height = cases[index + 1][:3]
            s.idle_until(starts[-1] + period // 2 + 30)
            s.configure(groups, height, cfa)
        s.idle_until(end - 1)
        s.put(1, 1, 1, 0)
        s.expect(end - 1, "row_drop", reason="guard")
        start = end + extra
    s.idle(4)
    return s


def run_packets():
    s = start_run("packets", 4)

    # Unknown addresses, clamps, a malformed header, an empty packet
    s.packet([(0x00, 0x12345678), (ADDRESS_WIDTH, 3), (ADDRESS_HEIGHT, 9), (0x07, 0xFFFFFFFF),
              (ADDRESS_CFA, 1), (0xFF, 0)])
    s.idle(3)
    s.header(2, code=0x5A)
    s.payload(ADDRESS_CFA, 3)
    s.payload(ADDRESS_WIDTH, 40)
    s.idle(2)
    s.header(0)
    s.payload(ADDRESS_HEIGHT, 12)
    s.idle(2)

    # Frame 1: N 16, H 8, CFA 1, a header inside row slots, an early row start
    image = scene(s.rng, 8, 64, "random")
    t0 = s.edge + 4
    header_inside = {5: (1, 1, 0, (HEADER_CODE << 32) | 1), 6: (1, 0, 0, (ADDRESS_CFA << 32) | 0)}
    s.row(image[0], t0, sof=True)
    s.expect(t0, "frame_start", width=16, height=8)
    s.idle_until(t0 + 16 + HB_MIN - 1)
    s.put(1, 0, 1, 0)
    s.expect(t0 + 16 + HB_MIN - 1, "row_drop", reason="guard")
    blanking = [32, 40, 35, 33, 38, 36, 50]
    starts = [t0]
    edge = t0 + 16 + HB_MIN
    for r in range(1, 8):
        s.row(image[r], edge, overrides=header_inside if r == 2 else None)
        s.expect(edge, "row_start", row=r)
        starts.append(edge)
        if r < 7:
            edge += 16 + blanking[r]
    period = starts[7] - starts[6]

    # Packets during the flush: two writes to one register, last wins
    s.idle_until(starts[7] + 16 + 4)
    s.packet([(ADDRESS_CFA, 2), (ADDRESS_SIM_LO, 0x11111111), (ADDRESS_SIM_HI, 0xFFFFFFFF)])
    s.idle(1)
    s.packet([(ADDRESS_WIDTH, 18)])
    s.packet([(ADDRESS_WIDTH, 20), (ADDRESS_HEIGHT, 0), (ADDRESS_HEIGHT, 13)])
    s.expect(starts[7] + period, "virtual_row", row=8)
    end = starts[7] + 4 * period + 16 + HB_MIN

    # Frame 2: N 20, H 12, CFA 2, rows beyond H
    image = scene(s.rng, 12, 80, "smooth")
    blanking = s.rng.integers(32, 48, 11).tolist()
    starts, period, end2 = s.frame(image, end, blanking)
    extra = scene(s.rng, 1, 80, "random")[0]
    s.row(extra, starts[11] + 20 + HB_MIN)
    s.expect(starts[11] + 20 + HB_MIN, "row_drop", reason="outside frame")

    # Cut packets during the flush
    s.idle_until(starts[11] + period + 20 + 4)
    s.header(3)
    s.payload(ADDRESS_CFA, 3)
    s.filler()
    s.payload(ADDRESS_WIDTH, 16)
    s.idle(2)
    s.header(2)
    s.payload(ADDRESS_SIM_LO, DEFAULT_SIM_LO)
    s.header(2, code=0x00)
    s.payload(ADDRESS_HEIGHT, 16)
    s.idle(2)
    s.header(4)
    s.payload(ADDRESS_HEIGHT, 8)
    s.header(1)
    s.payload(ADDRESS_SIM_HI, DEFAULT_SIM_HI)
    s.payload(ADDRESS_CFA, 0)
    s.idle(2)
    s.header(2)
    s.payload(0x10, 7)
    s.payload(ADDRESS_WIDTH, 4095)
    s.row(extra, starts[11] + 3 * period)
    s.expect(starts[11] + 3 * period, "row_drop", reason="guard")
    s.idle_until(end2 - 2)
    s.header(3)
    s.payload(ADDRESS_CFA, 1)

    # Frame 3: the start cuts the packet, N clamped to 2048, abandoned after one row
    t3 = end2
    s.put(1, 1, 1, 0)
    s.expect(t3, "frame_start", width=2048, height=8)
    s.idle_until(t3 + 2047)
    s.put(1, 1, 0, (HEADER_CODE << 32) | 1)
    s.payload(ADDRESS_CFA, 3)
    s.idle(1)
    s.header(2)
    s.payload(ADDRESS_WIDTH, 16)
    s.payload(ADDRESS_HEIGHT, 16383)

    # Frame 4: H clamped to 16380, ten rows, then a packet between rows
    image = scene(s.rng, 10, 64, "random")
    t4 = t3 + 2048 + HB_MIN
    starts = []
    for r in range(10):
        s.row(image[r], t4 + r * 50, sof=(r == 0))
        starts.append(t4 + r * 50)
    s.expect(t4, "frame_start", width=16, height=16380)
    s.expect(starts[9], "row_start", row=9)
    s.idle_until(starts[9] + 20)
    s.packet([(ADDRESS_HEIGHT, 8), (ADDRESS_CFA, 2)])

    # Frame 5: starts inside frame 4, then frame 6 starts before its flush ends
    t5 = starts[9] + 16 + HB_MIN
    image = scene(s.rng, 8, 64, "extreme")
    starts, period, end5 = s.frame(image, t5, [32, 33, 34, 35, 36, 37, 100], virtual_rows=2)
    s.expect(t5, "abandon", state="frame")
    s.idle_until(starts[7] + 20)
    s.packet([(ADDRESS_CFA, 3), (ADDRESS_HEIGHT, 8)])
    t6 = starts[7] + 2 * period + 16 + HB_MIN

    # Frame 6: a start on the edge of a virtual row is dropped
    image = scene(s.rng, 8, 64, "smooth")
    starts, period, end6 = s.frame(image, t6, [32] * 6 + [40])
    s.expect(t6, "abandon", state="flush")
    s.idle_until(starts[7] + 20)
    s.packet([(ADDRESS_WIDTH, 24), (ADDRESS_SIM_LO, 0xFFFFFFFF), (ADDRESS_SIM_HI, 0xFFFFFFFF),
              (ADDRESS_CFA, 3)])
    s.idle_until(starts[7] + period)
    s.put(1, 1, 1, 0)
    s.expect(starts[7] + period, "row_drop", reason="guard")

    # Frame 7: N 24, similarity all 15
    image = scene(s.rng, 8, 96, "smooth")
    starts, period, end7 = s.frame(image, end6, [32] * 7)
    s.idle_until(end7)
    return s


def reset_run_row(s, image_row, start, reset_slot, reset_length, header_data=True):
    """Sends a row whose beats go on through a reset, with header codes in the later beats."""
    groups = len(image_row) // LANES
    words = (image_row.reshape(groups, LANES) << (10 * np.arange(LANES))).sum(axis=1)
    s.idle_until(start)
    for slot in range(groups):
        data = int(words[slot])
        if header_data and slot >= reset_slot:
            data = (HEADER_CODE << 32) | (data & 0xFFFFFFF0) | (slot % 16)
        rst_n = 0 if reset_slot <= slot < reset_slot + reset_length else 1
        s.put(1, 0, int(slot == 0), data, rst_n)


def run_reset():
    s = start_run("reset", 5)
    minimum = model.RESET_MIN

    # Reset in a row, with an output row in flight
    s.configure(48, 8, 2)
    image = scene(s.rng, 8, 192, "smooth")
    t0 = 24
    for r in range(5):
        s.row(image[r], t0 + 88 * r, sof=(r == 0))
    t5 = t0 + 88 * 5
    k = t5 + 30
    reset_run_row(s, image[5], t5, 30, minimum)
    s.expect(t5, "row_start", row=5)
    s.expect(k + 2, "reset")
    s.expect(k + minimum + 2, "release")

    # Pixel beats and row starts after the release are dropped
    for r in (6, 7):
        start = t0 + 88 * r
        s.idle_until(start)
        for slot in range(48):
            s.put(1, 0, int(slot == 0), (HEADER_CODE << 32) | (slot % 16))
        s.expect(start, "row_drop", reason="outside frame")

    # Reset in the flush, frame start at m + 1 dropped
    s.idle(20)
    s.configure(40, 8, 1)
    image = scene(s.rng, 8, 160, "random")
    starts, period, end = s.frame(image, s.edge + 4, [40] * 7, virtual_rows=2)
    k = starts[7] + 2 * period + 35
    s.idle_until(k)
    s.reset(minimum)
    s.expect(k + 2, "reset")
    m = s.edge
    s.idle(1)
    s.put(1, 1, 1, 0)
    s.expect(m + 2, "release")
    s.packet([(ADDRESS_WIDTH, 16), (ADDRESS_HEIGHT, 8), (ADDRESS_CFA, 3)])
    s.expect(m + 2, "header", count=3)
    image = scene(s.rng, 8, 64, "extreme")
    starts, period, end = s.frame(image, m + 8, [32, 36, 40, 44, 48, 52, 56])

    # Reset in a packet, frame start at m + 2 accepted with the defaults
    s.idle_until(end + 6)
    s.header(4)
    s.payload(ADDRESS_CFA, 1)
    pending = [Beat(0, 1, 0, 0, (ADDRESS_HEIGHT << 32) | 12),
               Beat(0, 1, 0, 0, (ADDRESS_SIM_LO << 32) | 0),
               Beat(0, 1, 0, 0, (ADDRESS_SIM_HI << 32) | 0),
               Beat(0, 0, 0, 0, 0)]
    k = s.edge
    s.reset(minimum, pending)
    s.expect(k + 1, "write", address=ADDRESS_SIM_LO)
    s.expect(k + 2, "reset")
    m = s.edge
    s.idle(2)
    s.put(1, 1, 1, int(s.rng.integers(0, 1 << 40)))
    s.expect(m + 2, "frame_start", width=2040, height=6144)
    s.idle_until(m + 12)
    s.header(2)
    s.payload(ADDRESS_WIDTH, 16)
    s.payload(ADDRESS_HEIGHT, 8)
    s.idle_until(m + 22)
    s.put(1, 1, 1, 0)
    s.idle_until(m + 2 + 2040 + 5)
    s.configure(20, 8, 2)
    image = scene(s.rng, 8, 80, "smooth")
    starts, period, end = s.frame(image, m + 2 + 2040 + HB_MIN, [33, 34, 35, 36, 37, 38, 39])

    # Reset in idle, longer than the minimum, then pixel beats before a frame start
    s.idle_until(end + 10)
    s.reset(10)
    for i in range(12):
        s.put(1, 0, int(i == 4), (HEADER_CODE << 32) | 3)
    s.expect(s.edge - 8, "row_drop", reason="outside frame")
    s.packet([(ADDRESS_WIDTH, 16), (ADDRESS_HEIGHT, 8)])
    image = scene(s.rng, 8, 64, "random")
    starts, period, end = s.frame(image, s.edge + 3, [32] * 7)

    # Reset whose frame start is taken at k + 1 and then cleared
    s.idle_until(end + 4)
    s.configure(16, 8, 1)
    s.idle(3)
    k = s.edge
    s.reset(minimum, [Beat(0), Beat(0, 1, 1, 1, 0), Beat(0, 1, 1, 1, 0), Beat(0)])
    s.expect(k + 1, "frame_start", width=16, height=8)
    s.expect(k + 2, "reset")
    s.put(1, 1, 1, 0)
    s.idle(3)
    s.packet([(ADDRESS_WIDTH, 24), (ADDRESS_HEIGHT, 8), (ADDRESS_CFA, 2)])
    image = scene(s.rng, 8, 96, "smooth")
    starts, period, end = s.frame(image, s.edge + 2, [32] * 7)

    # Reset in a row, frame start at m + 2 accepted with the defaults
    s.idle_until(end + 4)
    s.configure(16, 8, 3)
    image = scene(s.rng, 8, 64, "random")
    t0 = s.edge + 4
    for r in range(3):
        s.row(image[r], t0 + 50 * r, sof=(r == 0))
    t3 = t0 + 150
    reset_run_row(s, image[3], t3, 8, minimum, header_data=False)
    m = t3 + 8 + minimum
    s.beats[m + 2] = Beat(1, 1, 1, 1, s.beats[m + 2].data)
    s.expect(t3 + 10, "reset")
    s.expect(m + 2, "frame_start", width=2040, height=6144)
    s.idle_until(m + 2 + 2040 + 4)
    s.configure(16, 8, 3)
    starts, period, end = s.frame(image, m + 2 + 2040 + HB_MIN, [32] * 7)
    s.idle_until(end)
    return s


# -----------------------------------------------------------------------------
# Resets in each phase of the stream
# -----------------------------------------------------------------------------

def cut_frame(s, groups, cfa, place, length=model.RESET_MIN, blanking=HB_MIN, height=8,
              style="random", traffic=None, rows_after=1):
    """Sends a frame that a reset at edge place(starts, period) cuts.

    The sensor goes on sending the frame's rows, up to rows_after row starts
    after the release, since it does not see the reset.
    """
    s.configure(groups, height, cfa, random_similarity(s.rng))
    period = groups + blanking
    t0 = s.edge + 2
    starts = [t0 + period * r for r in range(height)]
    virtual = [starts[-1] + period * j for j in range(1, model.VIRTUAL_ROWS + 1)]
    k = place(starts, period)
    m = k + length
    taken = k + model.RESET_RECOVERY
    released = m + model.RESET_RECOVERY
    image = scene(s.rng, height, 4 * groups, style)

    # Rows before, through and after the reset
    for r, start in enumerate(starts):
        if start >= released + period * rows_after:
            break
        s.row(image[r], start, sof=(r == 0))
        if start < taken:
            if r == 0:
                s.expect(start, "frame_start", width=groups, height=height, cfa=cfa)
            else:
                s.expect(start, "row_start", row=r)
        elif start < released:
            s.refuse(start, "frame_start")
            s.refuse(start, "row_start")
        else:
            s.expect(start, "row_drop", reason="outside frame")

    # Flush up to the reset
    if starts[-1] < taken:
        for j, edge in enumerate(virtual):
            if edge < taken:
                s.expect(edge, "virtual_row", row=height - 1 + j + 1)
            else:
                s.refuse(edge, "virtual_row")

    if traffic is not None:
        traffic(s, starts, virtual, k)
    s.hold_reset(k, length)
    return starts, virtual, k, m


def recover(s, release, groups, cfa=None, height=8, style="smooth", gap=2, wait=0):
    """Sends a whole frame after a reset, with the registers that it does not write at their defaults.

    A wait after the release lets a flush that the reset failed to end show
    its virtual rows before the next frame start abandons it.
    """
    s.idle_until(max(s.edge, release + model.RESET_RECOVERY + wait))
    writes = [(ADDRESS_WIDTH, groups), (ADDRESS_HEIGHT, height)]
    if cfa is not None:
        writes.append((ADDRESS_CFA, cfa))
    s.expect(s.edge, "header", count=len(writes))
    s.packet(writes)
    image = scene(s.rng, height, 4 * groups, style)
    blanking = s.rng.integers(HB_MIN, HB_MIN + 8, height - 1).tolist()
    starts, period, end = s.frame(image, s.edge + gap, blanking)
    s.expect(starts[0], "frame_start", cfa=0 if cfa is None else cfa)
    s.default_table.append(starts[0])
    s.idle_until(end)
    return end


def run_reset_rows():
    s = start_run("reset_rows", 8)
    # groups, cfa, reset edge from the row starts t and the period p, then the
    # width and CFA of the frame after the reset
    cases = [
        # Row beats
        (16, 1, lambda t, p: t[1], 16, None),                   # row start sampled at k
        (16, 2, lambda t, p: t[2] - 1, 20, 3),                  # row start at k + 1
        (20, 3, lambda t, p: t[2] - 2, 16, None),               # row start at k + 2
        (19, 1, lambda t, p: t[5] + 1, 17, 2),                  # second beat
        (16, 2, lambda t, p: t[4] + 8, 24, None),               # middle beat
        (24, 3, lambda t, p: t[6] + 22, 16, 1),                 # next to last beat
        (16, 1, lambda t, p: t[7] + 15, 18, None),              # last beat of the last row
        (40, 2, lambda t, p: t[5] + 39, 16, 3),                 # last beat, output row in flight
        # Horizontal blanking
        (16, 3, lambda t, p: t[5] + 24, 21, None),              # output row cut before its start
        (16, 1, lambda t, p: t[4] + 25, 16, 2),                 # one beat of output row 0
        (16, 2, lambda t, p: t[5] + 16 + 23, 23, None),         # output row cut at its last beat
        (16, 3, lambda t, p: t[6] + 16 + 24, 16, 1),            # output row whole
        (16, 1, lambda t, p: t[2] + 16 + 20, 19, None),         # long blanking, no output
    ]
    for index, (groups, cfa, place, next_groups, next_cfa) in enumerate(cases):
        blanking = 60 if index == len(cases) - 1 else HB_MIN
        style = ("random", "smooth", "extreme")[index % 3]
        starts, virtual, k, m = cut_frame(s, groups, cfa, place, blanking=blanking, style=style)
        recover(s, m, next_groups, next_cfa, style=("smooth", "random")[index % 2])
    s.idle(8)
    return s


def run_reset_flush():
    s = start_run("reset_flush", 9)
    rows = 8
    flush = model.VIRTUAL_ROWS * (16 + HB_MIN) + HB_MIN

    # Flush, before the first virtual row, with output row 3 in flight
    starts, virtual, k, m = cut_frame(s, 16, 1, lambda t, p: t[7] + 30)
    recover(s, m, 20, wait=flush)

    # Virtual row at k + 2, never taken
    starts, virtual, k, m = cut_frame(s, 16, 2, lambda t, p: t[7] + 2 * p - 2)
    recover(s, m, 16, 3, wait=flush)

    # Virtual row sampled at k, taken and then cleared
    starts, virtual, k, m = cut_frame(s, 20, 3, lambda t, p: t[7] + p, style="smooth")
    recover(s, m, 24, wait=flush)

    # Output row 5 in flight, rows 40 edges apart
    starts, virtual, k, m = cut_frame(s, 24, 1, lambda t, p: t[7] + 2 * p + 35, blanking=40)
    recover(s, m, 16, 2, wait=flush)

    # Last beat of the last output row
    starts, virtual, k, m = cut_frame(s, 16, 2, lambda t, p: t[7] + 4 * p + 28 + 16 - 5,
                                      style="extreme")
    recover(s, m, 18, wait=flush)

    # Header sampled at k in the flush, with output row 5 in flight
    def header_at_reset(s, starts, virtual, k):
        s.idle_until(k)
        s.expect(k, "header", count=5)
        s.expect(k + 1, "write", address=ADDRESS_CFA)
        s.packet([(ADDRESS_CFA, 2), (ADDRESS_SIM_LO, 0), (ADDRESS_SIM_HI, 0),
                  (ADDRESS_WIDTH, 20), (ADDRESS_HEIGHT, 12)])

    starts, virtual, k, m = cut_frame(s, 16, 3, lambda t, p: t[7] + 2 * p + 30,
                                      traffic=header_at_reset)
    recover(s, m, 16, wait=flush)

    # Alone in vertical blanking, at the minimum length
    s.configure(16, rows, 1, random_similarity(s.rng))
    image = scene(s.rng, rows, 64, "random")
    starts, period, end = s.frame(image, s.edge + 2, [HB_MIN] * (rows - 1))
    s.idle_until(end + 10)
    m = s.hold_reset(s.edge)
    recover(s, m, 22)

    # In a long packet whose payloads go on after the release
    s.idle(6)
    header = s.edge
    s.header(15)
    s.expect(header, "header", count=15)
    for index in range(15):
        s.payload((ADDRESS_CFA, ADDRESS_SIM_LO, ADDRESS_SIM_HI)[index % 3], (3, 0, 0)[index % 3])
    m = s.hold_reset(header + 3)
    s.refuse(m + model.RESET_RECOVERY, "write")
    recover(s, m, 16, gap=5)

    # At the last payload
    s.idle(6)
    header = s.edge
    s.packet([(ADDRESS_SIM_HI, 0x11111111), (ADDRESS_CFA, 3), (ADDRESS_SIM_LO, 0x12345678)])
    s.expect(header + 3, "write", address=ADDRESS_SIM_LO)
    m = s.hold_reset(header + 3)
    recover(s, m, 20)
    s.idle(8)
    return s


def run_reset_release():
    s = start_run("reset_release", 10)
    recovery = model.RESET_RECOVERY

    # Frame starts at m + 1, dropped, and at m + 2, taken with the default
    # WIDTH, which the guard shows one row time later
    starts, virtual, k, m = cut_frame(s, 16, 2, lambda t, p: t[2] + 5, rows_after=0)
    for edge in (m + 1, m + recovery):
        s.beats[edge] = Beat(1, 1, 1, 1, int(s.rng.integers(0, 1 << 40)))
    s.refuse(m + 1, "frame_start")
    s.expect(m + recovery, "frame_start", width=2040, height=6144, cfa=0)
    for _ in range(40):
        s.put(1, 0, 0, int(s.rng.integers(0, 1 << 40)))
    s.idle_until(m + recovery + 2040 + 4)
    s.packet([(ADDRESS_WIDTH, 16), (ADDRESS_HEIGHT, 8), (ADDRESS_CFA, 1)])
    early = m + recovery + 2040 + HB_MIN - 1
    s.idle_until(early)
    s.put(1, 1, 1, 0)
    s.expect(early, "row_drop", reason="guard")
    image = scene(s.rng, 8, 64, "smooth")
    starts, period, end = s.frame(image, early + 1, [32, 33, 34, 35, 36, 37, 38])
    s.idle_until(end)

    # Header at m + 1, dropped, so its payloads write nothing
    s.configure(16, 8, 2, random_similarity(s.rng))
    s.idle(8)
    m = s.hold_reset(s.edge)
    s.idle_until(m + 1)
    s.refuse(m + 1, "header")
    s.header(3)
    s.payload(ADDRESS_CFA, 3)
    s.payload(ADDRESS_SIM_LO, 0)
    s.payload(ADDRESS_SIM_HI, 0)
    for edge in range(m + recovery, m + recovery + 3):
        s.refuse(edge, "write")
    recover(s, m, 16, gap=3)

    # Frame start sampled at k, taken and then cleared
    starts, virtual, k, m = cut_frame(s, 16, 3, lambda t, p: t[0], style="smooth")
    recover(s, m, 20, 1)

    # Frame start at k + 2, dropped
    starts, virtual, k, m = cut_frame(s, 20, 1, lambda t, p: t[0] - 2)
    recover(s, m, 16)

    # Two resets one high sample apart, with a frame start at the first edge that the
    # first release allows, which the second reset clears
    s.idle(6)
    first = s.edge
    second = first + model.RESET_MIN + 1
    t0 = first + model.RESET_MIN + recovery
    image = scene(s.rng, 3, 64, "random")
    s.row(image[0], t0, sof=True)
    s.expect(t0, "frame_start", width=2040, height=6144)
    for r in (1, 2):
        s.row(image[r], t0 + 48 * r)
        s.expect(t0 + 48 * r, "row_drop", reason="outside frame")
    s.hold_reset(first)
    m = s.hold_reset(second)
    recover(s, m, 24, 2)
    s.idle(8)
    return s


def run_reset_start():
    s = Stimulus("reset_start", 11)

    # Minimum reset from the first edge, a frame start at m + 1 and a header at m + 2
    s.reset(model.RESET_MIN)
    m = s.edge
    s.expect(m + model.RESET_RECOVERY, "release")
    s.filler()
    s.put(1, 1, 1, int(s.rng.integers(0, 1 << 40)))
    s.refuse(m + 1, "frame_start")
    s.expect(m + model.RESET_RECOVERY, "header", count=5)
    s.configure(20, 8, 2, random_similarity(s.rng))
    image = scene(s.rng, 8, 80, "smooth")
    starts, period, end = s.frame(image, s.edge + 1, [32, 40, 33, 39, 34, 38, 35])

    # Second frame configured during the flush
    s.idle_until(starts[-1] + period + 40)
    s.configure(16, 8, 1, random_similarity(s.rng))
    image = scene(s.rng, 8, 64, "random")
    starts, period, end = s.frame(image, end, [HB_MIN] * 7)
    s.idle_until(end)
    return s


def run_gaps():
    s = start_run("gaps", 6)

    # Frame 1: N 24, gaps of every length 1 to 16
    s.configure(24, 8, 0)
    image = scene(s.rng, 8, 96, "smooth")
    options = {
        0: {"gaps": [1]},
        1: {"gaps": [5, 6, 12, 13, 14]},
        2: {"gaps": list(range(3, 7)) + list(range(15, 20))},
        3: {"gaps": list(range(1, 7)) + list(range(10, 17))},
        4: {"gaps": list(range(8, 16)) + [23]},
        5: {"gaps": list(range(2, 11)), "length": 20},
        6: {"gaps": list(range(4, 14)) + list(range(17, 22)), "length": 30},
        7: {"gaps": list(range(11, 22)) + [2]},
    }
    starts, period, end = s.frame(image, s.edge + 3, [32, 33, 34, 35, 36, 37, 38], options)

    # Frame 2: N 37, gaps at other bank phases, early row starts
    s.idle_until(starts[7] + 60)
    s.configure(37, 8, 2)
    image = scene(s.rng, 8, 148, "random")
    t0 = end
    s.row(image[0], t0, sof=True, gaps=list(range(12, 24)))
    s.expect(t0, "frame_start", width=37, height=8)
    edge = t0 + 37 + HB_MIN - 1
    early = scene(s.rng, 1, 148, "random")[0]
    s.row(early, edge)
    s.expect(edge, "row_drop", reason="guard")
    edge += 37 + 10
    starts = [t0]
    options = {
        1: {"gaps": [7, 8, 9, 30, 31, 32, 33, 34, 35, 36]},
        2: {"gaps": list(range(1, 14)), "length": 36},
        3: {"gaps": list(range(20, 34)), "length": 29},
        4: {"gaps": [3, 5, 7, 9, 11, 13, 15, 17, 19], "length": 38},
        5: {"gaps": list(range(9, 24)), "length": 45},
        6: {"length": 1},
        7: {"gaps": list(range(2, 18)),
            "overrides": {20: (1, 1, 1, 0x3FF), 21: (1, 0, 1, 0xFFC00)}},
    }
    for r in range(1, 8):
        s.row(image[r], edge, **options.get(r, {}))
        s.expect(edge, "row_start", row=r)
        starts.append(edge)
        if r == 3:
            # A frame start inside the frame and a row start one edge early are dropped
            s.idle_until(edge + 37 + 20)
            s.put(1, 1, 1, 0)
            s.expect(edge + 37 + 20, "row_drop", reason="guard")
            s.idle_until(edge + 37 + HB_MIN - 1)
            s.put(1, 0, 1, 0)
            s.expect(edge + 37 + HB_MIN - 1, "row_drop", reason="guard")
            edge += 37 + HB_MIN
        else:
            edge += 37 + HB_MIN + r
    period = starts[7] - starts[6]
    end = starts[7] + 4 * period + 37 + HB_MIN

    # Frame 3: N 40, alternate beats, a lone start beat, a full row
    s.idle_until(starts[7] + 60)
    s.configure(40, 8, 1)
    image = scene(s.rng, 8, 160, "extreme")
    options = {
        1: {"gaps": list(range(1, 40, 2))},
        2: {"length": 1},
        3: {"gaps": list(range(1, 40, 3))},
        5: {"gaps": [39]},
        6: {"gaps": list(range(32, 40))},
    }
    starts, period, end = s.frame(image, end, [32, 32, 40, 33, 41, 34, 42], options)
    s.idle_until(end)
    return s


def run_random():
    s = start_run("random", 7)
    start = s.edge + 12
    similarity = (DEFAULT_SIM_LO, DEFAULT_SIM_HI)
    while start < 13500:
        groups = int(s.rng.integers(16, 41))
        height = int(s.rng.choice([8, 12, 16]))
        cfa = int(s.rng.integers(0, 4))
        if s.rng.random() < 0.6:
            similarity = random_similarity(s.rng)
        s.idle_until(start - 12)
        s.configure(groups, height, cfa, similarity)
        style = str(s.rng.choice(["random", "smooth", "extreme", "flat"]))
        image = scene(s.rng, height, 4 * groups, style)
        blanking = [int(HB_MIN + (0 if s.rng.random() < 0.3 else s.rng.integers(0, 40)))
                    for _ in range(height - 1)]
        options = {}
        for r in range(height):
            if s.rng.random() < 0.2:
                first = int(s.rng.integers(1, groups))
                options[r] = {"gaps": list(range(first, min(groups, first + int(s.rng.integers(1, 12)))))}
        starts, period, end = s.frame(image, start, blanking, options)
        start = end + (0 if s.rng.random() < 0.3 else int(s.rng.integers(0, 60))) + 12
    s.idle_until(start)
    return s


# -----------------------------------------------------------------------------
# White level
# -----------------------------------------------------------------------------

CLIP_MODES = (model.MODE_PASS, model.MODE_GREEN, model.MODE_WEIGHTED)


def frame_at(result, edge):
    for frame in result.frames:
        if frame.start == edge:
            return frame
    raise AssertionError("no frame starts at edge %d" % edge)


def presented_whole(result, frame, y):
    groups = frame.config.width
    return any(o.frame is frame and o.row == y and o.cut >= o.start + groups
               and o.start + groups <= result.edges for o in result.output_rows)


def outputs_with_white(frame, white, rows):
    image = model.FrameImage(frame.image.width, frame.image.height, frame.image.cfa,
                             frame.image.similarity, white)
    image.rows = frame.image.rows
    return [image.output_row(y) for y in rows]


def require_visible(name, result, start, rows, other):
    """Fails unless the output rows, presented whole, would change with WHITE at other."""
    frame = frame_at(result, start)
    for y in rows:
        if not presented_whole(result, frame, y):
            raise AssertionError("%s: output row %d of the frame at edge %d is not presented whole"
                                 % (name, y, start))
    actual = [frame.image.output_row(y) for y in rows]
    if all(np.array_equal(a, b) for a, b in zip(actual, outputs_with_white(frame, other, rows))):
        raise AssertionError("%s: output rows %d to %d of the frame at edge %d are the same with WHITE %d"
                             % (name, rows[0], rows[-1], start, other))


def require_clips(name, result, start):
    """Counts the outputs that the clip lowers in each mode, and fails unless every count is above 0."""
    frame = frame_at(result, start)
    rows = list(range(frame.config.height))
    for y in rows:
        if not presented_whole(result, frame, y):
            raise AssertionError("%s: output row %d of the frame at edge %d is not presented whole"
                                 % (name, y, start))
    brightest = max(int(row.max()) for row in outputs_with_white(frame, model.PIXEL_MAX, rows))
    counts = [frame.image.statistics["clip_" + mode] for mode in CLIP_MODES]
    print("%s: frame at edge %d, WHITE %d, brightest output %d, clipped pass %d green %d weighted %d"
          % ((name, start, frame.config.white, brightest) + tuple(counts)))
    if frame.config.white >= brightest or min(counts) == 0:
        raise AssertionError("%s: the frame at edge %d leaves a mode without a clipped output" % (name, start))


def run_white_level():
    s = start_run("white_level", 12)

    def blanking():
        return s.rng.integers(HB_MIN, HB_MIN + 8, 7).tolist()

    # Frame 1: random scene, WHITE below its brightest output from the payload
    # sampled at the edge before the frame start, and a write between rows 3 and 4
    white = int(s.rng.integers(600, 900))
    s.configure(24, 8, int(s.rng.integers(0, 4)), random_similarity(s.rng))
    s.packet([(ADDRESS_WHITE, white)])
    image = scene(s.rng, 8, 96, "random")
    next_cfa = int(s.rng.integers(0, 4))
    writes = [(ADDRESS_WIDTH, 16), (ADDRESS_CFA, next_cfa), (ADDRESS_WHITE, 0)]
    starts, period, end = s.frame(image, s.edge, blanking(), packets={3: writes})
    s.expect(starts[0], "frame_start", width=24, white=white)
    s.after(require_clips, starts[0])
    s.after(require_visible, starts[0], [0, 1, 2, 3], 0)
    s.after(require_visible, starts[0], [4, 5, 6, 7], 0)

    # Frame 2: back to back, WHITE 0. In the flush, a write with bits above 9,
    # writes to addresses that share bits with 0x06, then a frame start on the
    # edge of virtual row 9, which the guard drops
    image = scene(s.rng, 8, 64, "random")
    starts, period, end = s.frame(image, end, blanking())
    s.expect(starts[0], "frame_start", width=16, cfa=next_cfa, white=0)
    s.after(require_visible, starts[0], list(range(8)), model.PIXEL_MAX)
    s.idle_until(starts[7] + 16 + 4)
    s.expect(s.edge + 1, "write", address=ADDRESS_WHITE, known=True)
    s.expect(s.edge + 2, "write", address=0x0E, known=False)
    s.expect(s.edge + 3, "write", address=0x86, known=False)
    s.packet([(ADDRESS_WHITE, 0xFFFFFD55), (0x0E, 0), (0x86, 0), (ADDRESS_CFA, 2),
              (ADDRESS_SIM_LO, 0x0000FFFF), (ADDRESS_SIM_HI, 0)])
    s.idle_until(starts[7] + 2 * period)
    s.put(1, 1, 1, 0)
    s.expect(starts[7] + 2 * period, "virtual_row", row=9)
    s.expect(starts[7] + 2 * period, "row_drop", reason="guard", sof=1)
    s.after(require_visible, starts[0], [5, 6, 7], 0x155)

    # Frame 3: WHITE 0x155, then two writes between rows 4 and 5 and a frame
    # start one edge before the guard passes
    image = scene(s.rng, 8, 64, "random")
    rows = blanking()
    rows[4] = HB_MIN
    writes = [(ADDRESS_WHITE, 100), (ADDRESS_WHITE, 1023)]
    starts, period, end = s.frame(image, end + 3, rows, packets={4: writes})
    early = starts[4] + 16 + HB_MIN - 1
    s.beats[early] = Beat(1, 1, 1, 1, int(s.rng.integers(0, 1 << 40)))
    s.expect(starts[0], "frame_start", cfa=2, white=0x155)
    s.expect(early, "row_drop", reason="guard", sof=1)
    s.expect(starts[5], "row_start", row=5)
    s.after(require_visible, starts[0], list(range(8)), 0)
    s.after(require_visible, starts[0], list(range(1, 8)), model.PIXEL_MAX)

    # Frame 4: back to back, WHITE 1023 from the last of the two writes
    image = scene(s.rng, 8, 64, "extreme")
    starts, period, end = s.frame(image, end, blanking())
    s.expect(starts[0], "frame_start", white=1023)
    s.after(require_visible, starts[0], list(range(8)), 100)

    # Frame 5: WHITE 200, a write between rows 2 and 3, then a reset in row 5
    low, later = 200, 500
    groups = 16
    s.idle_until(starts[7] + groups + 8)
    s.configure(groups, 8, 1, random_similarity(s.rng))
    s.packet([(ADDRESS_WHITE, low)])
    image = scene(s.rng, 8, 4 * groups, "random")
    period = groups + HB_MIN + 4
    t0 = end + 5
    starts = [t0 + period * r for r in range(8)]
    k = starts[5] + 7
    m = k + model.RESET_MIN
    for r, start in enumerate(starts):
        if start >= m + model.RESET_RECOVERY + period:
            break
        s.row(image[r], start, sof=(r == 0))
        if start < k + model.RESET_RECOVERY:
            s.expect(start, "frame_start" if r == 0 else "row_start")
        else:
            s.expect(start, "row_drop", reason="outside frame")
        if r == 2:
            s.idle(2)
            s.expect(s.edge + 1, "write", address=ADDRESS_WHITE, value=later)
            s.packet([(ADDRESS_WHITE, later)])
    s.expect(t0, "frame_start", white=low)
    s.after(require_visible, t0, [0], later)
    s.hold_reset(k)

    # Frame 6: after the release, WIDTH and HEIGHT alone, so WHITE is 1023 again
    s.idle_until(max(s.edge, m + model.RESET_RECOVERY) + 2)
    s.packet([(ADDRESS_WIDTH, 20), (ADDRESS_HEIGHT, 8)])
    image = scene(s.rng, 8, 80, "random")
    starts, period, end = s.frame(image, s.edge + 2, blanking())
    s.expect(starts[0], "frame_start", width=20, cfa=0, white=1023)
    s.default_table.append(starts[0])
    for other in (low, later):
        s.after(require_visible, starts[0], list(range(8)), other)
    s.idle_until(end)
    return s


BUILDERS = {
    "workload": run_workload,
    "borders": run_borders,
    "blanking": run_blanking,
    "packets": run_packets,
    "reset": run_reset,
    "gaps": run_gaps,
    "random": run_random,
    "reset_rows": run_reset_rows,
    "reset_flush": run_reset_flush,
    "reset_release": run_reset_release,
    "reset_start": run_reset_start,
    "white_level": run_white_level,
}


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def generate(name, folder):
    started = time.perf_counter()
    stimulus = BUILDERS[name]()
    check_reset_length(stimulus)
    result = model.simulate(stimulus.beats)
    check_events(stimulus, result)
    for check, arguments in stimulus.checks:
        check(name, result, *arguments)
    budget = EDGE_BUDGET.get(name, EDGE_BUDGET_OTHER)
    if result.edges > budget:
        raise AssertionError("%s: %d edges over the budget of %d" % (name, result.edges, budget))

    heading = model.GENERATED_LINE
    model.write_hex(os.path.join(folder, name + ".stim.hex"),
                    (model.pack_stimulus(beat) for beat in stimulus.beats), heading)
    model.write_hex(os.path.join(folder, name + ".expect.hex"),
                    (int(word) for word in model.expect_words(result)), heading)

    statistics = {}
    for frame in result.frames:
        for key, value in frame.image.statistics.items():
            statistics[key] = statistics.get(key, 0) + value
    elapsed = time.perf_counter() - started
    print("%-9s %6d edges %6d output beats %3d frames %5.2f s  %s"
          % (name, result.edges, int(result.valid.sum()), len(result.frames), elapsed,
             " ".join("%s=%d" % item for item in sorted(statistics.items()))))
    return result


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the bench cases.")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs to write")
    options = parser.parse_args(arguments)
    os.makedirs(options.out, exist_ok=True)
    for name in options.runs:
        generate(name, options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
