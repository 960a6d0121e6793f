# ============================================================================
# golden.py
# Vectors and expected results for the datapath unit benches
# ============================================================================

import argparse
import os
import random
import re
import sys

RED, GREEN, BLUE = "R", "G", "B"
CFA = [[RED, GREEN], [GREEN, BLUE]]

DEFAULT_SIMILARITY = [15, 14, 13, 12, 10, 8, 6, 5, 4, 3, 2, 2, 1, 1, 0, 0]

FILL_NONE, FILL_FIRST_ROW, FILL_ROW_ONE, FILL_ROW_H2, FILL_LAST_ROW = range(5)


# ----------------------------------------------------------------------------
# Colour filter arrays and border fill
# ----------------------------------------------------------------------------

def colour_phase(y, x, origin):
    return (y % 4) ^ (2 * (origin >> 1)), (x % 4) ^ (2 * (origin & 1))


def raw_colour(y, x, origin):
    phase_y, phase_x = colour_phase(y, x, origin)
    return CFA[phase_y >> 1][phase_x >> 1]


def output_colour(y, x, origin):
    phase_y, phase_x = colour_phase(y, x, origin)
    return CFA[phase_y & 1][phase_x & 1]


def fill_row(y, height):
    if y < 0:
        return 2
    if y >= height:
        return height - 3
    return y


def fill_column(x, width):
    if x < 0:
        return 2
    if x >= width:
        return width - 3
    return x


def row_fill_code(y, height):
    return {0: FILL_FIRST_ROW, 1: FILL_ROW_ONE, height - 2: FILL_ROW_H2, height - 1: FILL_LAST_ROW}.get(y, FILL_NONE)


def row_phase(y, origin):
    return colour_phase(y, 0, origin)[0]


# ----------------------------------------------------------------------------
# Guide pass
# ----------------------------------------------------------------------------

def guide_value(h, v, green, p, q):
    if green:
        return 4 * h[2]
    if p == 0:
        near, far = h[1], h[4]
    else:
        near, far = h[3], h[0]
    horizontal_estimate = 3 * near + far
    horizontal_gradient = abs(near - far)
    if q == 0:
        near, far = v[1], v[4]
    else:
        near, far = v[3], v[0]
    vertical_estimate = 3 * near + far
    vertical_gradient = abs(near - far)
    total = horizontal_gradient + vertical_gradient
    if total == 0:
        weight = 4
    else:
        weight = sum(1 for k in range(1, 9) if 16 * vertical_gradient >= (2 * k - 1) * total)
    return (weight * horizontal_estimate + (8 - weight) * vertical_estimate + 4) >> 3


# ----------------------------------------------------------------------------
# Chroma pass
# ----------------------------------------------------------------------------

def reciprocal(total):
    if total == 0:
        return 0
    return (32768 + total // 2) // total


def chroma_value(mode, centre_raw, centre_guide, samples, similarity):
    if mode == "pass":
        return centre_raw
    weights = []
    for raw, guide, used in samples:
        if mode == "weighted" and used:
            weights.append(similarity[min(abs(guide - centre_guide) >> 5, 15)])
        else:
            weights.append(0)
    total = sum(weights)
    numerator = sum(w * (4 * raw - guide) for w, (raw, guide, _) in zip(weights, samples))
    accumulator = centre_guide * 2 ** 15 + numerator * reciprocal(total) + 2 ** 16
    return min(max(accumulator >> 17, 0), 1023)


def site_mode(y, x, origin):
    raw, out = raw_colour(y, x, origin), output_colour(y, x, origin)
    if raw == out:
        return "pass"
    if out == GREEN:
        return "green"
    return "weighted"


def sample_offsets(y, x, origin):
    target = output_colour(y, x, origin)
    offsets = [(dy, dx) for dy in range(-2, 3) for dx in range(-2, 3)
               if raw_colour(y + dy, x + dx, origin) == target]
    if len(offsets) == 9:
        offsets.remove((2, 2))
    return offsets


# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, fields):
        self.fields = {}
        offset = 0
        for name, width in fields:
            self.fields[name] = (offset, width)
            offset += width
        self.width = offset

    def pack(self, values):
        word = 0
        for name, value in values.items():
            offset, width = self.fields[name]
            assert 0 <= value < (1 << width), (name, value)
            word |= value << offset
        return word

    def mask(self, names):
        word = 0
        for name in names:
            offset, width = self.fields[name]
            word |= ((1 << width) - 1) << offset
        return word


def join(values, width):
    word = 0
    for i, value in enumerate(values):
        assert 0 <= value < (1 << width)
        word |= value << (width * i)
    return word


class Vectors:
    """Stimulus and expected outputs, one line per clock edge."""

    def __init__(self, stimulus_layout, expect_layout):
        self.stimulus_layout = stimulus_layout
        self.expect_layout = expect_layout
        self.stimulus = []
        self.expect = {}

    def drive(self, **values):
        self.stimulus.append(self.stimulus_layout.pack(values))

    def edge(self):
        return len(self.stimulus)

    def check(self, edge, fields, mask=None):
        value = self.expect_layout.pack(fields)
        if mask is None:
            mask = self.expect_layout.mask(fields)
        self.expect.setdefault(edge, []).append((value, mask))

    def write(self, folder, checked_from, control_fields):
        # Control outputs are compared at every edge, data only where given.
        end = 1 << self.stimulus_layout.fields["end"][0]
        self.stimulus.append(end)
        control_mask = self.expect_layout.mask(control_fields)
        width = self.expect_layout.width
        lines = []
        for edge in range(len(self.stimulus)):
            value, mask = 0, control_mask
            for overlay_value, overlay_mask in self.expect.get(edge, []):
                value = (value & ~overlay_mask) | overlay_value
                mask |= overlay_mask
            if edge < checked_from:
                value, mask = 0, 0
            lines.append((mask << width) | value)
        digits_in = (self.stimulus_layout.width + 3) // 4
        digits_out = (2 * width + 3) // 4
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            for word in self.stimulus:
                handle.write("%0*x\n" % (digits_in, word))
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            for word in lines:
                handle.write("%0*x\n" % (digits_out, word))
        with open(os.path.join(folder, "depth.txt"), "w") as handle:
            handle.write("%d\n" % len(self.stimulus))


# ----------------------------------------------------------------------------
# Pipelined lanes
# ----------------------------------------------------------------------------

def lane_vectors(vectors, latency, blocks, reset_edges):
    """Drives each case with random gaps; a reset drops what is in flight.

    Each block holds its static inputs (configuration) from before its
    first case until its last result has left the lane.
    """
    schedule = []
    for static, cases in blocks:
        for case in cases:
            while random.random() < 0.25:
                schedule.append((static, None))
            schedule.append((static, case))
        schedule.extend([(static, None)] * (latency + 1))
    for edge in range(len(schedule) + 3):
        static, case = schedule[edge - 3] if edge >= 3 else (blocks[0][0], None)
        reset = 1 if edge < 3 or edge in reset_edges else 0
        if case is None:
            values = random_idle(vectors)
            values.update(static)
            vectors.drive(reset=reset, valid_in=0, **values)
        else:
            inputs, expected = case
            vectors.drive(reset=reset, valid_in=1, **dict(inputs, **static))
            last = edge + latency - 1
            if not any(e in reset_edges or e < 3 for e in range(edge, last + 1)):
                vectors.check(last, dict(valid_out=1, **expected))


def random_idle(vectors):
    values = {}
    for name, (_, width) in vectors.stimulus_layout.fields.items():
        if name not in ("reset", "valid_in", "end"):
            values[name] = random.getrandbits(width)
    return values


def guide_lane_vectors(folder):
    stimulus = Layout([("reset", 1), ("valid_in", 1), ("green", 1), ("p", 1), ("q", 1),
                       ("row_h", 50), ("col_v", 50), ("end", 1)])
    expect = Layout([("valid_out", 1), ("guide", 12)])
    vectors = Vectors(stimulus, expect)

    def case(h, v, green, p, q):
        inputs = dict(row_h=join(h, 10), col_v=join(v[:2] + [h[2]] + v[3:], 10), green=green, p=p, q=q)
        return inputs, dict(guide=guide_value(h, v[:2] + [h[2]] + v[3:], green, p, q))

    cases = []
    extremes = [0, 1, 511, 512, 1022, 1023]
    for green in (0, 1):
        for p in (0, 1):
            for q in (0, 1):
                for _ in range(60):
                    cases.append(case([random.randrange(1024) for _ in range(5)],
                                      [random.randrange(1024) for _ in range(5)], green, p, q))
                for _ in range(30):
                    cases.append(case([random.choice(extremes) for _ in range(5)],
                                      [random.choice(extremes) for _ in range(5)], green, p, q))
                # Flat neighbours
                flat = random.randrange(1024)
                cases.append(case([flat] * 5, [flat] * 5, green, p, q))
                # Every weight from 0 to 8
                for weight in range(9):
                    base = random.randrange(200, 800)
                    horizontal_gradient = 8 - weight
                    vertical_gradient = weight
                    h = [random.randrange(1024) for _ in range(5)]
                    v = [random.randrange(1024) for _ in range(5)]
                    near_h, far_h = (3, 0) if p else (1, 4)
                    near_v, far_v = (3, 0) if q else (1, 4)
                    h[near_h], h[far_h] = base, base + 20 * horizontal_gradient
                    v[near_v], v[far_v] = base + 20 * vertical_gradient, base
                    cases.append(case(h, v, green, p, q))
    random.shuffle(cases)
    reset_edges = {len(cases) // 2, len(cases) // 2 + 1}
    lane_vectors(vectors, 4, [({}, cases)], reset_edges)
    vectors.write(folder, 3, ["valid_out"])


def chroma_lane_vectors(folder):
    stimulus = Layout([("reset", 1), ("valid_in", 1), ("mode_pass", 1), ("mode_green", 1),
                       ("centre_raw", 10), ("centre_guide", 12), ("sample_raw", 80),
                       ("sample_guide", 96), ("sample_used", 8), ("similarity", 64), ("end", 1)])
    expect = Layout([("valid_out", 1), ("pixel", 10)])
    vectors = Vectors(stimulus, expect)

    def case(mode, centre_raw, centre_guide, raws, guides, used, similarity):
        samples = [(raws[i], guides[i], (used >> i) & 1) for i in range(8)]
        inputs = dict(mode_pass=int(mode == "pass"), mode_green=int(mode == "green"),
                      centre_raw=centre_raw, centre_guide=centre_guide, sample_raw=join(raws, 10),
                      sample_guide=join(guides, 12), sample_used=used)
        return inputs, dict(pixel=chroma_value(mode, centre_raw, centre_guide, samples, similarity))

    tables = [DEFAULT_SIMILARITY, [15] * 16, [0] * 16, [1] + [0] * 15, [0] * 15 + [15]]
    tables += [[random.randrange(16) for _ in range(16)] for _ in range(4)]
    tables += [[random.randrange(1, 16) for _ in range(16)] for _ in range(2)]
    blocks = []
    for similarity in tables:
        cases = []
        for mode in ("pass", "green", "weighted"):
            for _ in range(40 if mode == "weighted" else 8):
                used = random.choice([0xff, 0x3f, random.getrandbits(8)])
                centre_guide = random.randrange(4096)
                spread = random.choice([31, 32, 200, 4095])
                guides = [min(max(centre_guide + random.randint(-spread, spread), 0), 4095) for _ in range(8)]
                raws = [random.randrange(1024) for _ in range(8)]
                cases.append(case(mode, random.randrange(1024), centre_guide, raws, guides, used, similarity))

        # Clamp high, clamp low, extremes and bucket edges
        cases.append(case("weighted", 0, 4095, [1023] * 8, [0] * 8, 0xff, similarity))
        cases.append(case("weighted", 0, 0, [0] * 8, [4095] * 8, 0xff, similarity))
        cases.append(case("weighted", 1023, 4095, [0] * 8, [4095] * 8, 0xff, similarity))
        cases.append(case("weighted", 0, 0, [1023] * 8, [0] * 8, 0xff, similarity))
        cases.append(case("weighted", 0, 0, [0] * 8, [0] * 8, 0xff, similarity))
        cases.append(case("weighted", 1023, 4095, [1023] * 8, [4095] * 8, 0xff, similarity))
        for used in (0x01, 0x80):
            cases.append(case("weighted", 0, 4095, [0] * 8, [4095] * 8, used, similarity))
            cases.append(case("weighted", 1023, 0, [1023] * 8, [0] * 8, used, similarity))
        for centre_guide in (0, 2048, 4095):
            guides = [min(max(centre_guide + d, 0), 4095) for d in (31, -32, 63, -64, 480, -511, 512, -4095)]
            cases.append(case("weighted", 0, centre_guide, [random.choice([0, 1023]) for _ in range(8)],
                              guides, 0xff, similarity))
        for centre in (0, 1, 1022, 1023):
            cases.append(case("pass", centre, random.randrange(4096), [0] * 8, [0] * 8, 0xff, similarity))
        for centre_guide in (0, 1, 2, 4093, 4094, 4095):
            cases.append(case("green", 0, centre_guide, [1023] * 8, [0] * 8, 0xff, similarity))
        random.shuffle(cases)
        blocks.append((dict(similarity=join(similarity, 4)), cases))
    total = sum(len(cases) for _, cases in blocks)
    reset_edges = {total // 3, 2 * total // 3, 2 * total // 3 + 5}
    lane_vectors(vectors, 7, blocks, reset_edges)
    vectors.write(folder, 3, ["valid_out"])


# ----------------------------------------------------------------------------
# Group streams
# ----------------------------------------------------------------------------

class Stream:
    """Rows of groups with their phantom, idle gaps and resets.

    Row constants are driven only with the real groups of a row and are
    random at every other edge, the phantom's included.
    """

    def __init__(self, vectors):
        self.vectors = vectors
        self.newest = None
        self.pending = []

    def idle(self, cycles, reset=0):
        for _ in range(cycles):
            self.step(reset, 0, None)

    def step(self, reset, shift, group, **values):
        edge = self.vectors.edge()
        stimulus = dict(values)
        if group is None:
            for name in ("row_fill", "row_phase", "cfa_col"):
                stimulus.pop(name, None)
        for name, (_, width) in self.vectors.stimulus_layout.fields.items():
            if name not in stimulus and name != "end":
                stimulus[name] = random.getrandbits(width)
        stimulus["reset"] = reset
        stimulus["shift_in"] = shift
        if reset:
            # Reset forgets every group held and the lane outputs in flight
            self.newest = None
            self.pending = [(e, g, lanes and edge > e + 1) for e, g, lanes in self.pending]
        elif shift:
            # A centre leaves once its right neighbour has been shifted in
            if self.newest is not None:
                self.pending.append((edge, self.newest, True))
            self.newest = group
        self.vectors.drive(**stimulus)


def guide_window_vectors(folder):
    stimulus = Layout([("reset", 1), ("shift_in", 1), ("phantom_in", 1), ("first_in", 1), ("last_in", 1),
                       ("row_fill", 3), ("row_phase", 2), ("cfa_col", 1), ("raw_rows", 200), ("end", 1)])
    expect = Layout([("cross_valid", 1), ("cross_last", 1), ("cross_green", 4), ("cross_p", 4),
                     ("cross_q", 4), ("cross_h", 200), ("cross_v", 200)])
    vectors = Vectors(stimulus, expect)
    stream = Stream(vectors)
    stream.idle(3, reset=1)
    stream.idle(2)
    row_count = 0
    for frame in range(6):
        origin = frame % 4
        height = random.choice([8, 12])
        groups = random.choice([16, 17, 18])
        width = 4 * groups
        image = [[random.randrange(1024) for _ in range(width)] for _ in range(height)]
        if frame == 5:
            image = [[random.choice([0, 1023]) for _ in range(width)] for _ in range(height)]
        for y in range(height):
            row_count += 1
            row_time = y + 2
            fill = row_fill_code(y, height)
            phase = row_phase(y, origin)
            constants = dict(row_fill=fill, row_phase=phase, cfa_col=origin & 1)
            cut = row_count == 11
            for group in range(groups + 1):
                if cut and group == groups // 2:
                    stream.idle(2, reset=1)
                    break
                phantom = group == groups
                rows = []
                for i in range(5):
                    source = row_time - 4 + i
                    for lane in range(4):
                        if phantom or not 0 <= source < height:
                            rows.append(random.randrange(1024))
                        else:
                            rows.append(image[source][4 * group + lane])
                record = None if phantom else (y, group)
                stream.step(0, 1, record, phantom_in=int(phantom), first_in=int(group == 0),
                            last_in=int(group == groups - 1), raw_rows=join(rows, 10), **constants)
                if random.random() < 0.08:
                    stream.idle(random.randrange(1, 4))
            stream.idle(random.choice([0, 1, 2, 5]))
            expect_crosses(vectors, stream, image, height, width, origin)
    stream.idle(4)
    vectors.write(folder, 3, ["cross_valid"])


def expect_crosses(vectors, stream, image, height, width, origin):
    for shift_edge, (y, group), lanes in stream.pending:
        if not lanes:
            continue
        lanes_h, lanes_v, green, p, q = [], [], 0, 0, 0
        for lane in range(4):
            x = 4 * group + lane
            for j in range(5):
                lanes_h.append(image[y][fill_column(x - 2 + j, width)])
            for j in range(5):
                lanes_v.append(image[fill_row(y - 2 + j, height)][x])
            green |= int(raw_colour(y, x, origin) == GREEN) << lane
            p |= (x & 1) << lane
            q |= (y & 1) << lane
        last = int(group == width // 4 - 1)
        vectors.check(shift_edge + 1, dict(cross_valid=1, cross_last=last, cross_green=green, cross_p=p, cross_q=q,
                                           cross_h=join(lanes_h, 10), cross_v=join(lanes_v, 10)))
    stream.pending = []


def window_register_file_vectors(folder):
    stimulus = Layout([("reset", 1), ("shift_in", 1), ("phantom_in", 1), ("first_in", 1), ("last_in", 1),
                       ("row_fill", 3), ("row_phase", 2), ("cfa_col", 1), ("raw_word", 240),
                       ("guide_word", 192), ("guide_new", 48), ("end", 1)])
    expect = Layout([("lane_valid", 1), ("lane_last", 1), ("lane_mode_pass", 4), ("lane_mode_green", 4),
                     ("lane_centre_raw", 40), ("lane_centre_guide", 48), ("lane_sample_raw", 320),
                     ("lane_sample_guide", 384), ("lane_sample_used", 32), ("evict_valid", 1),
                     ("evict_raw", 240), ("evict_guide", 240)])
    vectors = Vectors(stimulus, expect)
    stream = Stream(vectors)
    stream.idle(3, reset=1)
    stream.idle(2)
    words = {}
    row_count = 0
    for frame in range(9):
        origin = frame % 4
        height = random.choice([8, 12])
        groups = random.choice([16, 17])
        width = 4 * groups
        raw = [[random.randrange(1024) for _ in range(width)] for _ in range(height)]
        guide = [[random.randrange(4096) for _ in range(width)] for _ in range(height)]
        if frame == 8:
            raw = [[random.choice([0, 1023]) for _ in range(width)] for _ in range(height)]
            guide = [[random.choice([0, 4095]) for _ in range(width)] for _ in range(height)]
        for y in range(height):
            row_count += 1
            row_time = y + 4
            constants = dict(row_fill=row_fill_code(y, height), row_phase=row_phase(y, origin),
                             cfa_col=origin & 1)
            cut = row_count == 13
            for group in range(groups + 1):
                if cut and group == groups // 2:
                    stream.idle(2, reset=1)
                    break
                phantom = group == groups

                def value(image, source, lane, limit):
                    if phantom or not 0 <= source < height:
                        return random.randrange(limit)
                    return image[source][4 * group + lane]

                raw_rows = [value(raw, row_time - 6 + i, lane, 1024) for i in range(6) for lane in range(4)]
                guide_rows = [value(guide, row_time - 6 + i, lane, 4096) for i in range(5) for lane in range(4)]
                words[(y, group)] = (join(raw_rows, 10), join(guide_rows, 12))
                record = None if phantom else (y, group)
                stream.step(0, 1, record, phantom_in=int(phantom), first_in=int(group == 0),
                            last_in=int(group == groups - 1), raw_word=join(raw_rows, 10),
                            guide_word=join(guide_rows[:16], 12), guide_new=join(guide_rows[16:], 12),
                            **constants)
                if random.random() < 0.08:
                    stream.idle(random.randrange(1, 4))
            stream.idle(random.choice([0, 1, 2, 5]))
            expect_windows(vectors, stream, raw, guide, words, height, width, origin)
    stream.idle(4)
    vectors.write(folder, 3, ["lane_valid", "evict_valid"])


def expect_windows(vectors, stream, raw, guide, words, height, width, origin):
    layout = vectors.expect_layout
    for shift_edge, (y, group), lanes in stream.pending:
        # Write-back word, one edge ahead of the lanes
        evict_raw, evict_guide = words[(y, group)]
        vectors.check(shift_edge, dict(evict_valid=1, evict_raw=evict_raw, evict_guide=evict_guide))
        if not lanes:
            continue

        fields = dict(lane_valid=1, lane_last=int(group == width // 4 - 1), lane_mode_pass=0, lane_mode_green=0,
                      lane_sample_used=0)
        centre_raw, centre_guide, sample_raw, sample_guide = [], [], [0] * 32, [0] * 32
        checked = ["lane_valid", "lane_last", "lane_mode_pass", "lane_mode_green", "lane_centre_raw",
                   "lane_centre_guide", "lane_sample_used"]
        sample_mask_raw, sample_mask_guide = 0, 0
        for lane in range(4):
            x = 4 * group + lane
            mode = site_mode(y, x, origin)
            fields["lane_mode_pass"] |= int(mode == "pass") << lane
            fields["lane_mode_green"] |= int(mode == "green") << lane
            centre_raw.append(raw[y][x])
            centre_guide.append(guide[y][x])
            if mode != "weighted":
                continue
            for port, (dy, dx) in enumerate(sample_offsets(y, x, origin)):
                row, column = fill_row(y + dy, height), fill_column(x + dx, width)
                sample_raw[8 * lane + port] = raw[row][column]
                sample_guide[8 * lane + port] = guide[row][column]
                fields["lane_sample_used"] |= 1 << (8 * lane + port)
                sample_mask_raw |= 0x3ff << (10 * (8 * lane + port))
                sample_mask_guide |= 0xfff << (12 * (8 * lane + port))
        fields["lane_centre_raw"] = join(centre_raw, 10)
        fields["lane_centre_guide"] = join(centre_guide, 12)
        fields["lane_sample_raw"] = join(sample_raw, 10)
        fields["lane_sample_guide"] = join(sample_guide, 12)
        mask = layout.mask(checked)
        mask |= sample_mask_raw << layout.fields["lane_sample_raw"][0]
        mask |= sample_mask_guide << layout.fields["lane_sample_guide"][0]
        vectors.check(shift_edge + 1, fields, mask)
    stream.pending = []


# ----------------------------------------------------------------------------
# Read port coverage of the window register file
# ----------------------------------------------------------------------------

def reachable_sites():
    """Sites each read port addresses, as row * 8 + column + 2, from every
    centre of small frames at every origin."""
    height, groups = 8, 16
    width = 4 * groups
    masks = [0] * 32
    for origin in range(4):
        for y in range(height):
            for group in (0, 1, groups - 1):
                for lane in range(4):
                    x = 4 * group + lane
                    if site_mode(y, x, origin) != "weighted":
                        continue
                    for port, (dy, dx) in enumerate(sample_offsets(y, x, origin)):
                        row = fill_row(y + dy, height) - y + 2
                        column = fill_column(x + dx, width) - 4 * group
                        masks[8 * lane + port] |= 1 << (8 * row + column + 2)
    return masks


def check_sites(path):
    table = {}
    for line in open(path):
        match = re.match(r"\s*40'h([0-9a-f_]+),?\s*// lane (\d) port (\d)", line)
        if match:
            table[8 * int(match.group(2)) + int(match.group(3))] = int(match.group(1).replace("_", ""), 16)
    errors = 0
    for index, mask in enumerate(reachable_sites()):
        if table.get(index) != mask:
            errors += 1
            print("SITES MISMATCH lane %d port %d: table %s, reachable %010x"
                  % (index // 8, index % 8, "%010x" % table[index] if index in table else "missing", mask))
    print("SITES %s" % ("PASS" if errors == 0 else "FAIL"))
    return errors == 0


UNITS = {
    "guide_lane": guide_lane_vectors,
    "chroma_lane": chroma_lane_vectors,
    "guide_window": guide_window_vectors,
    "window_register_file": window_register_file_vectors,
}


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of one unit bench, or check the "
                                                 "read port sites of the window register file.")
    parser.add_argument("unit", choices=sorted(UNITS) + ["sites"])
    parser.add_argument("path", help="vector folder, or the window register file source for sites")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.unit == "sites":
        sys.exit(0 if check_sites(arguments.path) else 1)
    random.seed(arguments.seed)
    os.makedirs(arguments.path, exist_ok=True)
    UNITS[arguments.unit](arguments.path)


if __name__ == "__main__":
    main()
