# =============================================================================
# test_model.py  Hand-computed checks of the reference model
# =============================================================================

import os
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import launceston_model as model
import numpy as np
from launceston_model import (ADDRESS_CFA, ADDRESS_HEIGHT, ADDRESS_SIM_HI, ADDRESS_SIM_LO,
                              ADDRESS_WHITE, ADDRESS_WIDTH, BLUE, GREEN, RED, Beat)

# A patched copy of the model stands outside the project, so it is given the cases by MODEL_CASES
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.environ.get("MODEL_CASES", os.path.join(ROOT, "tests", "cases"))


class GuideFormula(unittest.TestCase):

    def test_vertical_only(self):
        # dv = 0: all weight on the vertical estimate, 4 * 300
        self.assertEqual(model.guide_blend(100, 200, 300, 300), 1200)

    def test_horizontal_only(self):
        # dh = 0: all weight on the horizontal estimate, 3 * 100 + 100
        self.assertEqual(model.guide_blend(100, 100, 300, 400), 400)

    def test_flat(self):
        # S = 0: a = 4, (4 * 40 + 4 * 80 + 4) >> 3
        self.assertEqual(model.guide_blend(10, 10, 20, 20), 60)

    def test_blend(self):
        # dh 20, dv 60, S 80: a = 6, (6 * 420 + 2 * 860 + 4) >> 3 = 4244 >> 3
        self.assertEqual(model.guide_blend(100, 120, 200, 260), 530)

    def test_weight_rounds_half_up(self):
        # dv 1, dh 15: 8 * 1 / 16 = 0.5 gives a = 1, (1 * 45 + 7 * 3 + 4) >> 3
        self.assertEqual(model.guide_blend(15, 0, 1, 0), 8)

        # dv 1, dh 16: 8 / 17 is below one half, a = 0, (8 * 3 + 4) >> 3
        self.assertEqual(model.guide_blend(16, 0, 1, 0), 3)

    def test_extremes(self):
        self.assertEqual(model.guide_blend(1023, 1023, 1023, 1023), 4092)
        self.assertEqual(model.guide_blend(0, 0, 0, 0), 0)

    def test_sites_with_fill(self):
        # CFA 0, 8 x 16 frame, raw = 10 * row + column
        raw = np.array([[10 * y + x for x in range(16)] for y in range(8)])

        def raw_at(y, x):
            return int(raw[model.fill_index(y, 8), model.fill_index(x, 16)])

        # (0, 2) is green: 4 * 2
        self.assertEqual(model.guide_site(raw_at, 0, 2, 0), 8)

        # (0, 0) is red, p = q = 0: Hn = raw(0, -1) = raw(0, 2) = 2, Hf = raw(0, 2) = 2,
        # Vn = raw(-1, 0) = raw(2, 0) = 20, Vf = raw(2, 0) = 20, S = 0, a = 4
        self.assertEqual(model.guide_site(raw_at, 0, 0, 0), (4 * 8 + 4 * 80 + 4) >> 3)

        # (7, 15) is blue, p = q = 1: Hn = raw(7, 16) = raw(7, 13) = 83, Hf = raw(7, 13) = 83,
        # Vn = raw(8, 15) = raw(5, 15) = 65, Vf = raw(5, 15) = 65
        self.assertEqual(model.guide_site(raw_at, 7, 15, 0), (4 * 332 + 4 * 260 + 4) >> 3)

        # (5, 5) is red, p = q = 1: Hn 56, Hf 53, Vn 65, Vf 35, S = 3 + 30 = 33, 16 * 30 >= k
        # gives a = 7, (7 * 221 + 1 * 230 + 4) >> 3
        self.assertEqual(model.guide_site(raw_at, 5, 5, 0), (7 * 221 + 230 + 4) >> 3)


class ChromaFormula(unittest.TestCase):

    def test_zero_weight(self):
        # S = 0 gives (guide + 2) >> 2
        zero = (0,) * 16
        self.assertEqual(model.chroma_weighted(1001, [(1023, 0)] * 8, zero), 250)
        self.assertEqual(model.chroma_weighted(1002, [(0, 4000)] * 6, zero), 251)

    def test_single_weight(self):
        # d = 4 * 120 - 404 = 76, w = 15, (400 + 76) / 4 = 119
        self.assertEqual(model.chroma_weighted(400, [(120, 404)], model.DEFAULT_SIMILARITY), 119)

    def test_clamp_low(self):
        # (0 - 31) / 4 = -7.75 clamps to 0
        self.assertEqual(model.chroma_weighted(0, [(0, 31)], model.DEFAULT_SIMILARITY), 0)

    def test_clamp_high(self):
        # (4092 + 22) / 4 = 1028.5 clamps to 1023
        self.assertEqual(model.chroma_weighted(4092, [(1023, 4070)], model.DEFAULT_SIMILARITY), 1023)

    def test_half_up_on_negative_mean(self):
        # mean -6, (104 - 6) / 4 = 24.5 rounds up to 25
        ones = (1,) * 16
        self.assertEqual(model.chroma_weighted(104, [(0, 6)], ones), 25)

        # mean -16 / 3, (100 - 5.33) / 4 = 23.67 gives 24
        self.assertEqual(model.chroma_weighted(100, [(0, 5), (0, 5), (0, 6)], ones), 24)

    def test_similarity_index(self):
        # |guide_i - guide_c| >> 5 selects the entry, saturating at 15
        last = (0,) * 15 + (1,)
        self.assertEqual(model.chroma_weighted(0, [(300, 1000)], last), 50)

        # Distance 31 selects entry 0: (100 - 31) / 4 = 17.25; distance 32 selects entry 1
        first = (1,) + (0,) * 15
        self.assertEqual(model.chroma_weighted(100, [(25, 131)], first), 17)
        self.assertEqual(model.chroma_weighted(100, [(25, 132)], first), 25)

    def test_weighted_mean(self):
        # Weights 15 and 14, d 40 and -32: num 152, S 29, (400 + 152 / 29) / 4 = 101.3
        samples = [(110, 400), (100, 432)]
        self.assertEqual(model.RECIP[29], 1130)
        self.assertEqual((400 * 32768 + 152 * 1130 + 65536) >> 17, 101)
        self.assertEqual(model.chroma_weighted(400, samples, model.DEFAULT_SIMILARITY), 101)


class Tables(unittest.TestCase):

    def test_reciprocal_values(self):
        self.assertEqual(model.RECIP[0], 0)
        self.assertEqual(model.RECIP[1], 32768)
        self.assertEqual(model.RECIP[2], 16384)
        self.assertEqual(model.RECIP[3], 10923)
        self.assertEqual(model.RECIP[7], 4681)
        self.assertEqual(model.RECIP[100], 328)
        self.assertEqual(model.RECIP[120], 273)
        self.assertEqual(len(model.RECIP), 121)

    def test_reciprocal_rounds_half_up(self):
        for s in range(1, 121):
            exact = Fraction(32768, s)
            self.assertEqual(model.RECIP[s], int(exact + Fraction(1, 2)))
            self.assertLess(model.RECIP[s], 1 << 16)

    def test_default_similarity_registers(self):
        sim_lo, sim_hi = model.registers_from_similarity(model.DEFAULT_SIMILARITY)
        self.assertEqual(sim_lo, 0x568ACDEF)
        self.assertEqual(sim_hi, 0x00112234)
        self.assertEqual(model.similarity_from_registers(sim_lo, sim_hi), model.DEFAULT_SIMILARITY)

    def test_register_clamps(self):
        registers = model.Registers()
        cases = [(ADDRESS_WIDTH, 0, "width", 16), (ADDRESS_WIDTH, 15, "width", 16),
                 (ADDRESS_WIDTH, 2049, "width", 2048), (ADDRESS_WIDTH, 0xFFFFF123, "width", 0x123),
                 (ADDRESS_HEIGHT, 0, "height", 8), (ADDRESS_HEIGHT, 11, "height", 8),
                 (ADDRESS_HEIGHT, 13, "height", 12), (ADDRESS_HEIGHT, 16383, "height", 16380),
                 (ADDRESS_HEIGHT, 0x4000 | 20, "height", 20), (ADDRESS_CFA, 7, "cfa", 3),
                 (ADDRESS_SIM_LO, 0x12345678, "sim_lo", 0x12345678),
                 (ADDRESS_WHITE, 0, "white", 0), (ADDRESS_WHITE, 1023, "white", 1023),
                 (ADDRESS_WHITE, 0x400, "white", 0), (ADDRESS_WHITE, 0xFFFFFD55, "white", 0x155)]
        for address, value, name, stored in cases:
            self.assertTrue(registers.write(address, value))
            self.assertEqual(getattr(registers, name), stored, (address, value))
        self.assertFalse(registers.write(0x07, 1))
        self.assertFalse(registers.write(0x0E, 1))
        self.assertFalse(registers.write(0x00, 1))


class BorderFill(unittest.TestCase):

    def test_map(self):
        expected = {-2: 2, -1: 2, 0: 0, 1: 1, 6: 6, 7: 7, 8: 5, 9: 5}
        for index, mapped in expected.items():
            self.assertEqual(model.fill_index(index, 8), mapped)

    def test_same_colour_at_every_origin(self):
        for cfa in range(4):
            for size in (8, 12, 64):
                for outside in (-2, -1, size, size + 1):
                    mapped = model.fill_index(outside, size)
                    for other in range(4):
                        self.assertEqual(model.raw_colour(outside, other, cfa),
                                         model.raw_colour(mapped, other, cfa))
                        self.assertEqual(model.raw_colour(other, outside, cfa),
                                         model.raw_colour(other, mapped, cfa))


class SampleSets(unittest.TestCase):

    TABLE = {
        (0, 2): (GREEN, RED, (0, 1), (-2, -1, 2)),
        (2, 0): (GREEN, RED, (-2, -1, 2), (0, 1)),
        (2, 2): (BLUE, RED, (-2, -1, 2), (-2, -1, 2)),
        (1, 1): (RED, BLUE, (-2, 1, 2), (-2, 1, 2)),
        (1, 3): (GREEN, BLUE, (-2, 1, 2), (-1, 0)),
        (3, 1): (GREEN, BLUE, (-1, 0), (-2, 1, 2)),
    }
    PASS = ((0, 0), (0, 3), (1, 2), (2, 1), (3, 0), (3, 3))
    GREEN_OUT = ((0, 1), (1, 0), (2, 3), (3, 2))

    def test_weighted_phases(self):
        for phase, (raw, out, rows, columns) in self.TABLE.items():
            self.assertEqual(model.raw_colour_of_phase(*phase), raw)
            self.assertEqual(model.output_colour_of_phase(*phase), out)
            self.assertEqual(model.chroma_mode(*phase), model.MODE_WEIGHTED)
            expected = [(dy, dx) for dy in rows for dx in columns if (dy, dx) != (2, 2)]
            self.assertEqual(list(model.sample_offsets(*phase)), expected, phase)
            self.assertLessEqual(len(expected), 8)

    def test_other_phases(self):
        for phase in self.PASS:
            self.assertEqual(model.chroma_mode(*phase), model.MODE_PASS)
        for phase in self.GREEN_OUT:
            self.assertEqual(model.chroma_mode(*phase), model.MODE_GREEN)
        self.assertEqual(len(self.PASS) + len(self.GREEN_OUT) + len(self.TABLE), 16)


class FrameAgainstSites(unittest.TestCase):

    def test_vectorized_equals_site_formulas(self):
        rng = np.random.default_rng(11)
        for cfa in range(4):
            for style in ("random", "smooth", "extreme", "flat"):
                raw = gen_cases.scene(rng, 8, 64, style)
                similarity = tuple(int(v) for v in rng.integers(0, 16, 16))
                guide, out = model.remosaic_reference(raw, cfa, similarity)
                self.assertTrue(np.array_equal(model.guide_frame(raw, cfa), guide))
                self.assertTrue(np.array_equal(model.remosaic(raw, cfa, similarity), out))

    def test_passthrough_sites(self):
        rng = np.random.default_rng(12)
        raw = rng.integers(0, 1024, (8, 32))
        out = model.remosaic(raw, 0)
        for y in range(8):
            for x in range(32):
                if model.raw_colour(y, x, 0) == model.output_colour(y, x, 0):
                    self.assertEqual(out[y, x], raw[y, x])


def small_frame_stimulus(raw, period=48, reset_at=None, reset_length=4):
    """Returns the beats and row starts of a reset, a packet and a frame of 16 groups."""
    height = raw.shape[0]
    beats = [Beat(0) for _ in range(6)] + [Beat(1) for _ in range(4)]
    beats.append(Beat(1, 1, 1, 0, (0xA5 << 32) | 2))
    beats.append(Beat(1, 1, 0, 0, (ADDRESS_WIDTH << 32) | 16))
    beats.append(Beat(1, 1, 0, 0, (ADDRESS_HEIGHT << 32) | height))
    while len(beats) < 20:
        beats.append(Beat(1))
    starts = []
    for y in range(height):
        starts.append(len(beats))
        for group in range(16):
            word = sum(int(raw[y, 4 * group + lane]) << (10 * lane) for lane in range(4))
            beats.append(Beat(1, 1, int(y == 0 and group == 0), int(group == 0), word))
        beats.extend(Beat(1) for _ in range(period - 16))
    beats.extend(Beat(1) for _ in range(4 * period + 60))
    if reset_at is not None:
        for edge in range(reset_at, reset_at + reset_length):
            beats[edge].rst_n = 0
    return beats, starts


class StreamCase(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(13)
        self.raw = rng.integers(0, 1024, (8, 64))
        self.out = model.remosaic(self.raw, 0)

    def expected_words(self, y):
        return [sum(int(self.out[y, 4 * g + lane]) << (10 * lane) for lane in range(4))
                for g in range(16)]

    def test_frame(self):
        beats, starts = small_frame_stimulus(self.raw)
        result = model.simulate(beats)

        # Check is off until reset has acted at edge 4
        self.assertEqual(list(result.check[:6]), [0, 0, 0, 0, 1, 1])

        # Output row y leaves at t(y + 4) + 28, the flush at a period of 48
        row_starts = starts + [starts[-1] + 48 * k for k in range(1, 5)]
        expected_valid = np.zeros(result.edges, dtype=np.int64)
        for y in range(8):
            begin = row_starts[y + 4] + model.LATENCY
            expected_valid[begin:begin + 16] = 1
            self.assertEqual(list(result.data[begin:begin + 16]), self.expected_words(y))
            self.assertEqual(result.sol[begin], 1)
            self.assertEqual(result.sof[begin], int(y == 0))
            self.assertEqual(begin - starts[y], 4 * 48 + 28)
        self.assertTrue(np.array_equal(result.valid, expected_valid))
        self.assertEqual(int(result.sof.sum()), 1)
        self.assertEqual(int(result.sol.sum()), 8)

    def test_reset_in_a_row(self):
        # Reset sampled low at k = t(5) + 6: outputs stay as without reset up to k + 3
        beats, starts = small_frame_stimulus(self.raw)
        k = starts[5] + 6
        clean = model.simulate(beats)
        for edge in range(k, k + model.RESET_MIN):
            beats[edge].rst_n = 0
        result = model.simulate(beats)
        self.assertTrue(np.array_equal(result.valid[:k + 4], clean.valid[:k + 4]))
        self.assertEqual(int(result.valid[k + 4:].sum()), 0)
        self.assertTrue(clean.valid[k + 4:].sum() > 0)

    def test_output_cut_at_entry(self):
        # An output row in flight is cut from edge k + 4
        beats, starts = small_frame_stimulus(self.raw)
        begin = starts[5] + model.LATENCY
        k = begin + 5
        for edge in range(k, k + model.RESET_MIN):
            beats[edge].rst_n = 0
        result = model.simulate(beats)
        self.assertEqual(list(result.valid[begin:begin + 16]), [1] * 9 + [0] * 7)

    def test_recovery(self):
        # After m, a frame start at m + 1 is dropped and one at m + 2 is taken
        for offset, taken in ((1, False), (2, True)):
            beats = [Beat(0) for _ in range(8)] + [Beat(1) for _ in range(200)]
            m = 8
            beats[m + offset] = Beat(1, 1, 1, 1, 0)
            result = model.simulate(beats)
            starts = [e for e, kind, _ in result.events if kind == "frame_start"]
            self.assertEqual(starts, [m + offset] if taken else [])

    def test_guard(self):
        # A row start N + 31 edges after the previous one is dropped, N + 32 is taken
        beats, starts = small_frame_stimulus(self.raw, period=48)
        early = starts[1] - 1
        beats[early] = Beat(1, 1, 0, 1, 0)
        result = model.simulate(beats)
        drops = [e for e, kind, _ in result.events if kind == "row_drop"]
        self.assertEqual(drops, [early])
        self.assertEqual(int(result.valid.sum()), 8 * 16)

    def test_gaps_are_zero_pixels(self):
        # A slot without a beat is four zero pixels and the row keeps its slots
        beats, starts = small_frame_stimulus(self.raw)
        for group in (3, 4, 5, 15):
            beats[starts[2] + group].valid = 0
        raw = self.raw.copy()
        for group in (3, 4, 5, 15):
            raw[2, 4 * group:4 * group + 4] = 0
        result = model.simulate(beats)
        out = model.remosaic(raw, 0)
        row_starts = starts + [starts[-1] + 48 * k for k in range(1, 5)]
        for y in range(8):
            begin = row_starts[y + 4] + model.LATENCY
            words = [sum(int(out[y, 4 * g + lane]) << (10 * lane) for lane in range(4))
                     for g in range(16)]
            self.assertEqual(list(result.data[begin:begin + 16]), words)

    def test_packet_cut(self):
        # A payload slot without a beat cuts the packet, writes already made stay
        beats = [Beat(0) for _ in range(8)] + [Beat(1) for _ in range(4)]
        beats.append(Beat(1, 1, 1, 0, (0xA5 << 32) | 3))
        beats.append(Beat(1, 1, 0, 0, (ADDRESS_CFA << 32) | 2))
        beats.append(Beat(1, 0, 0, 0, 0))
        beats.append(Beat(1, 1, 0, 0, (ADDRESS_WIDTH << 32) | 20))
        beats.append(Beat(1, 1, 1, 1, 0))
        beats.extend(Beat(1) for _ in range(10))
        result = model.simulate(beats)
        starts = [d for e, kind, d in result.events if kind == "frame_start"]
        self.assertEqual(starts, [{"frame": 0, "width": 2040, "height": 6144, "cfa": 2, "white": 1023}])


def put_packet(beats, edge, writes):
    beats[edge] = Beat(1, 1, 1, 0, (0xA5 << 32) | len(writes))
    for i, (address, value) in enumerate(writes):
        beats[edge + 1 + i] = Beat(1, 1, 0, 0, (address << 32) | value)


class WhiteLevel(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(14)
        self.raw = rng.integers(0, 1024, (8, 64))

    def test_default(self):
        self.assertEqual(model.Registers().white, 1023)
        registers = model.Registers()
        registers.write(ADDRESS_WHITE, 321)
        self.assertEqual(registers.copy().white, 321)

    def test_clip_in_every_mode(self):
        # Every mode has outputs above 700 before the clip, and none after it
        for cfa in range(4):
            full = model.remosaic(self.raw, cfa)
            clipped = model.remosaic(self.raw, cfa, white=700)
            self.assertTrue(np.array_equal(clipped, np.minimum(full, 700)))
            modes = {model.chroma_mode(*model.colour_phase(y, x, cfa))
                     for y, x in zip(*np.nonzero(full > 700))}
            self.assertEqual(modes, {model.MODE_PASS, model.MODE_GREEN, model.MODE_WEIGHTED})

    def test_clip_at_the_limits(self):
        self.assertEqual(int(model.remosaic(self.raw, 0, white=0).max()), 0)
        self.assertTrue(np.array_equal(model.remosaic(self.raw, 1, white=1023), model.remosaic(self.raw, 1)))

    def test_vectorized_equals_site_formulas(self):
        for cfa, white in ((0, 0), (1, 300), (2, 1022), (3, 1023)):
            guide, out = model.remosaic_reference(self.raw, cfa, white=white)
            self.assertTrue(np.array_equal(model.remosaic(self.raw, cfa, white=white), out))

    def test_write_waits_for_frame_start(self):
        # 500 is written before the frame start and loaded by it, 100 between rows 2 and 3 stays in
        # the shadow copy while the frame and its flush run with 500
        beats, starts = small_frame_stimulus(self.raw)
        put_packet(beats, 14, [(ADDRESS_WHITE, 500)])
        put_packet(beats, starts[2] + 20, [(ADDRESS_WHITE, 100)])
        engine = model.StreamModel()
        result = engine.run(beats)
        self.assertEqual(result.frames[0].config.white, 500)
        self.assertEqual(engine.shadow.white, 100)
        out = np.minimum(model.remosaic(self.raw, 0), 500)
        row_starts = starts + [starts[-1] + 48 * k for k in range(1, 5)]
        for y in range(8):
            begin = row_starts[y + 4] + model.LATENCY
            words = [sum(int(out[y, 4 * g + lane]) << (10 * lane) for lane in range(4))
                     for g in range(16)]
            self.assertEqual(list(result.data[begin:begin + 16]), words)

    def test_reset_loads_the_default(self):
        beats, starts = small_frame_stimulus(self.raw)
        put_packet(beats, 14, [(ADDRESS_WHITE, 500)])
        put_packet(beats, starts[2] + 20, [(ADDRESS_WHITE, 100)])
        for edge in range(starts[5] + 6, starts[5] + 6 + model.RESET_MIN):
            beats[edge].rst_n = 0
        engine = model.StreamModel()
        engine.run(beats)
        self.assertEqual((engine.shadow.white, engine.active.white), (1023, 1023))


class CaseFiles(unittest.TestCase):

    def test_round_trip(self):
        beats = [Beat(1, 1, 0, 1, 0x123456789A), Beat(0, 0, 1, 0, 0)]
        words = [model.pack_stimulus(beat) for beat in beats]
        self.assertEqual(words, [0x1A123456789A, 0x040000000000])
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "x.stim.hex")
            model.write_hex(path, words)
            self.assertEqual(model.read_stimulus(path), beats)

    def test_compare_finds_a_changed_bit(self):
        # A corrupted expect file must be reported
        beats, _ = small_frame_stimulus(np.full((8, 64), 512))
        result = model.simulate(beats)
        words = [int(w) for w in model.expect_words(result)]
        edge = int(np.flatnonzero(result.valid)[3])
        with tempfile.TemporaryDirectory() as folder:
            stimulus = os.path.join(folder, "x.stim.hex")
            expect = os.path.join(folder, "x.expect.hex")
            model.write_hex(stimulus, [model.pack_stimulus(beat) for beat in beats])
            model.write_hex(expect, words)
            self.assertEqual(model.main([stimulus, "--compare", expect]), 0)
            words[edge] ^= 1 << 7
            model.write_hex(expect, words)
            self.assertEqual(model.main([stimulus, "--compare", expect]), 1)

    @unittest.skipUnless(os.path.isdir(CASES), "no committed cases")
    def test_committed_cases_match_the_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.main(["--out", folder])
            for name in gen_cases.RUNS:
                for kind in ("stim", "expect"):
                    file_name = "%s.%s.hex" % (name, kind)
                    with open(os.path.join(folder, file_name)) as fresh, \
                            open(os.path.join(CASES, file_name)) as committed:
                        self.assertTrue(fresh.read() == committed.read(), file_name)


if __name__ == "__main__":
    unittest.main()
