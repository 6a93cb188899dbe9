import math
import os
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idg_model as model

# ERROR BOUND
# The lane uses the table sample at the middle of the 64-step bin that holds
# the phase, so its angle is off by at most 32/65536 turn (pi/1024 rad), and
# table rounding moves each component by at most 0.5. Against
# 8191 * exp(+j*2*pi*phase/65536) one term is therefore off by at most
# |vis| * (8191*pi/1024 + sqrt(2)/2) and a lane sum by the sum of these.
# After that N1 and N2 each add at most sqrt(2)/2 in their own LSB, the
# product carries both errors, and N3 adds another sqrt(2)/2. N4 is exact
# while it does not saturate, so the bounds of the passes add.
TERM_ERROR = 8191 * math.pi / 1024 + math.sqrt(2) / 2
ROUND_ERROR = math.sqrt(2) / 2

PIXEL = np.arange(model.PIXELS)
L_OFFSET = PIXEL % 32 - 16
M_OFFSET = PIXEL // 32 - 16


# FLOATING-POINT REFERENCE

def float_lane_sums(visibilities, nterm):
    nterm = np.array(nterm, dtype=np.int64)
    total = np.zeros(model.PIXELS, dtype=complex)
    for u, v, w, re, im in visibilities:
        phase = (u * L_OFFSET + v * M_OFFSET + ((w * nterm) >> 16)) % 65536
        total += complex(re, im) * np.exp(2j * np.pi * phase / 65536)
    return model.TABLE_SCALE * total


def lane_bound(visibilities):
    return TERM_ERROR * sum(abs(complex(re, im)) for _, _, _, re, im in visibilities)


def float_pixels(visibilities, nterm, screen_p, screen_q):
    narrowed = float_lane_sums(visibilities, nterm) / 2 ** 13
    gain = np.array([complex(*p) * complex(*q).conjugate() for p, q in zip(screen_p, screen_q)]) / 2 ** 15
    gain16 = np.array([complex(*model.screen_gain(p, q)) for p, q in zip(screen_p, screen_q)])
    product = narrowed * gain / 2 ** 7
    narrowed_error = ROUND_ERROR + lane_bound(visibilities) / 2 ** 13
    bound = (narrowed_error * abs(gain16) + abs(narrowed) * ROUND_ERROR) / 2 ** 7 + ROUND_ERROR
    return product, bound


# STIMULUS

def random_visibilities(rng, count):
    return [tuple(rng.randrange(-32768, 32768) for _ in range(5)) for _ in range(count)]


def large_uv_visibilities(rng, count):
    return [(rng.choice((-1, 1)) * rng.randrange(16384, 32768), rng.choice((-1, 1)) * rng.randrange(16384, 32768),
             rng.randrange(-32768, 32768), rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
            for _ in range(count)]


def unit_screen(rng):
    return [(rng.randrange(-23170, 23171), rng.randrange(-23170, 23171)) for _ in range(model.PIXELS)]


def random_nterm(rng):
    return [rng.randrange(-32768, 32768) for _ in range(model.PIXELS)]


def build_streams(passes):
    vis_beats, scr_beats = [], []
    for visibilities, first, last, screen_p, screen_q in passes:
        header = model.vis_header(len(visibilities), first, last)
        vis_beats += model.vis_packet(header, [model.vis_word(*vis) for vis in visibilities])
        scr_beats += model.screen_packet(model.screen_words(screen_p, screen_q))
    return vis_beats, scr_beats


class FloatReferenceTest(unittest.TestCase):

    def assert_lane_sums(self, visibilities, nterm, pixels=range(model.PIXELS)):
        reference = float_lane_sums(visibilities, nterm)
        bound = lane_bound(visibilities)
        worst = 0.0
        for pixel in pixels:
            exact = complex(*model.lane_sum(visibilities, pixel, nterm))
            worst = max(worst, abs(exact - reference[pixel]))
        self.assertLessEqual(worst, bound)
        return worst

    def test_lane_sums_random(self):
        rng = random.Random(11)
        self.assert_lane_sums(random_visibilities(rng, 256), random_nterm(rng))

    def test_lane_sums_large_uv(self):
        rng = random.Random(12)
        self.assert_lane_sums(large_uv_visibilities(rng, 64), random_nterm(rng))

    def test_wrapped_phase_of_corner_pixel(self):
        # Pixel 1023 has l = m = 15, so u*l + v*m = 600000 is 0.155 turn
        # after the wrap and would be 0.5 turn if it saturated.
        visibility = [(20000, 20000, 0, 30000, 0)]
        nterm = [0] * model.PIXELS
        exact = complex(*model.lane_sum(visibility, 1023, nterm))
        bound = lane_bound(visibility)
        unwrapped = model.TABLE_SCALE * 30000 * np.exp(2j * np.pi * 600000 / 65536)
        saturated = model.TABLE_SCALE * 30000 * np.exp(2j * np.pi * 32767 / 65536)
        self.assertEqual(model.wrapped_phase(20000, 20000, 0, 15, 15, 0), 600000 % 65536)
        self.assertLessEqual(abs(exact - unwrapped), bound)
        self.assertGreater(abs(exact - saturated), 100 * bound)

    def test_phase_against_unwrapped_sum(self):
        rng = random.Random(13)
        visibilities = large_uv_visibilities(rng, 32)
        nterm = random_nterm(rng)
        for pixel in (0, 31, 992, 1023, 527):
            l, m = model.pixel_offsets(pixel)
            reference = 0
            for u, v, w, re, im in visibilities:
                turns = (u * l + v * m + w * nterm[pixel] / 65536) / 65536
                reference += complex(re, im) * complex(math.cos(2 * math.pi * turns), math.sin(2 * math.pi * turns))
            reference *= model.TABLE_SCALE
            # the floor of w*n'/2^16 adds up to one phase step a term
            bound = lane_bound(visibilities) + model.TABLE_SCALE * 2 * math.pi / 65536 * sum(
                abs(complex(re, im)) for _, _, _, re, im in visibilities)
            exact = complex(*model.lane_sum(visibilities, pixel, nterm))
            self.assertLessEqual(abs(exact - reference), bound)

    def assert_pixels(self, passes, nterm):
        vis_beats, scr_beats = build_streams(passes)
        stats = {}
        result = model.run_streams(vis_beats, scr_beats, nterm, stats)
        self.assertEqual(stats, {}, "the float comparison needs data that never saturates")
        pixels = model.unpack_subgrid(result["subgrid_beats"])

        expected = np.zeros(model.PIXELS, dtype=complex)
        bound = np.zeros(model.PIXELS)
        for visibilities, _, _, screen_p, screen_q in passes:
            product, pass_bound = float_pixels(visibilities, nterm, screen_p, screen_q)
            expected += product
            bound += pass_bound
        errors = np.abs(np.array([complex(*pixel) for pixel in pixels]) - expected)
        self.assertTrue(np.all(errors <= bound), f"worst error {np.max(errors - bound):+.3f} over the bound")

    def test_pixels_single_pass(self):
        rng = random.Random(21)
        nterm = random_nterm(rng)
        self.assert_pixels([(random_visibilities(rng, 256), True, True, unit_screen(rng), unit_screen(rng))], nterm)

    def test_pixels_three_passes_large_uv(self):
        rng = random.Random(22)
        nterm = random_nterm(rng)
        passes = [
            (random_visibilities(rng, 40), True, False, unit_screen(rng), unit_screen(rng)),
            (large_uv_visibilities(rng, 64), False, False, unit_screen(rng), unit_screen(rng)),
            (random_visibilities(rng, 7), False, True, unit_screen(rng), unit_screen(rng)),
        ]
        self.assert_pixels(passes, nterm)


class ArithmeticTest(unittest.TestCase):

    def test_rne_ties_to_even(self):
        cases = [
            (5, 1, 2), (7, 1, 4), (1, 1, 0), (3, 1, 2),
            (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
            (6, 2, 2), (10, 2, 2), (14, 2, 4), (-6, 2, -2), (-10, 2, -2), (-14, 2, -4),
        ]
        for value, shift, expected in cases:
            self.assertEqual(model.rne(value, shift), expected, f"rne({value}, {shift})")

    def test_rne_off_ties(self):
        cases = [(9, 2, 2), (11, 2, 3), (-9, 2, -2), (-11, 2, -3), (4097, 13, 1), (-4097, 13, -1), (4095, 13, 0)]
        for value, shift, expected in cases:
            self.assertEqual(model.rne(value, shift), expected, f"rne({value}, {shift})")

    def test_rne_no_shift(self):
        for value in (-3, 0, 12345):
            self.assertEqual(model.rne(value, 0), value)

    def test_sat(self):
        self.assertEqual(model.sat(32768, 16), 32767)
        self.assertEqual(model.sat(-32769, 16), -32768)
        self.assertEqual(model.sat(-32768, 16), -32768)
        self.assertEqual(model.sat(1 << 23, 24), (1 << 23) - 1)
        self.assertEqual(model.sat(-(1 << 40), 32), -(1 << 31))
        self.assertEqual(model.sat(123, 32), 123)

    def test_narrowings(self):
        stats = {}
        self.assertEqual(model.narrow_sum((3 * 4096, -3 * 4096), stats), (2, -2))
        self.assertEqual(model.narrow_sum((1 << 36, -(1 << 37)), stats), ((1 << 23) - 1, -(1 << 23)))
        self.assertEqual(model.screen_gain((-32768, -32768), (-32768, -32768), stats), (32767, 0))
        self.assertEqual(model.screen_gain((16384, 0), (0, 16384), stats), (0, -8192))
        self.assertEqual(model.screen_product(((1 << 23) - 1, -(1 << 23)), (32767, 32767), stats),
                         ((1 << 31) - 1, -256))
        self.assertEqual(model.accumulate((1 << 30, 5), (1 << 30, -5), False, stats), ((1 << 31) - 1, 0))
        self.assertEqual(model.accumulate((1 << 30, 5), (7, -9), True, stats), (7, -9))
        self.assertEqual(stats, {"N1": 2, "N2": 1, "N3": 1, "N4": 1})

    def test_table_and_phasor(self):
        table = model.QUARTER_WAVE
        self.assertEqual(len(table), 256)
        self.assertEqual((table[0], table[255]), (25, 8191))
        self.assertEqual(table, sorted(table))
        for k in range(256):
            exact = 8191 * math.sin(2 * math.pi * (2 * k + 1) / 2048)
            # far from a tie, so no libm can round a sample the other way
            self.assertGreater(abs(exact - math.floor(exact) - 0.5), 1e-4)
        self.assertEqual(model.phasor(0), (8191, 25))
        self.assertEqual(model.phasor(16384), (-25, 8191))
        self.assertEqual(model.phasor(32768), (-8191, -25))
        self.assertEqual(model.phasor(49152), (25, -8191))
        self.assertEqual(model.phasor(63), model.phasor(0))
        self.assertEqual(model.phasor(65535), (8191, -25))

    def test_wrapped_phase_floor(self):
        # w*n' = -1 floors to -1, one step below zero
        self.assertEqual(model.wrapped_phase(0, 0, -1, 0, 0, 1), 65535)
        self.assertEqual(model.wrapped_phase(0, 0, 1, 0, 0, 1), 0)
        self.assertEqual(model.wrapped_phase(-32768, 0, 0, -16, 0, 0), 0)


class StreamTest(unittest.TestCase):

    def words(self, count, seed=0):
        rng = random.Random(seed)
        visibilities = random_visibilities(rng, count)
        return visibilities, [model.vis_word(*vis, ignored=rng.getrandbits(48)) for vis in visibilities]

    def test_normal_packet(self):
        visibilities, words = self.words(2)
        beats = model.vis_packet(model.vis_header(2, True, False, ignored=0xFFF0 << 96 | 0x7E00), words)
        passes, error = model.parse_vis_stream(beats)
        self.assertFalse(error)
        self.assertEqual(len(passes), 1)
        self.assertEqual(passes[0]["visibilities"], visibilities)
        self.assertEqual((passes[0]["count"], passes[0]["first"], passes[0]["last"]), (2, True, False))

    def test_count_zero(self):
        passes, error = model.parse_vis_stream(model.vis_packet(model.vis_header(0, True, True), []))
        self.assertFalse(error)
        self.assertEqual(passes[0]["visibilities"], [(0, 0, 0, 0, 0)])

    def test_count_zero_without_header_tlast(self):
        visibilities, words = self.words(3)
        beats = model.vis_packet(model.vis_header(0, True, True), words)
        passes, error = model.parse_vis_stream(beats + model.vis_packet(model.vis_header(0, True, True), []))
        self.assertTrue(error)
        self.assertEqual(len(passes), 2)
        self.assertEqual(passes[0]["visibilities"], [(0, 0, 0, 0, 0)])

    def test_early_tlast_on_header(self):
        beats = model.vis_packet(model.vis_header(3, True, True), [])
        passes, error = model.parse_vis_stream(beats)
        self.assertTrue(error)
        self.assertEqual(passes[0]["visibilities"], [(0, 0, 0, 0, 0)] * 3)

    def test_early_tlast(self):
        visibilities, words = self.words(2)
        passes, error = model.parse_vis_stream(model.vis_packet(model.vis_header(4, True, True), words))
        self.assertTrue(error)
        self.assertEqual(passes[0]["count"], 4)
        self.assertEqual(passes[0]["visibilities"], visibilities + [(0, 0, 0, 0, 0)] * 2)

    def test_late_tlast_then_aligned(self):
        visibilities, words = self.words(5)
        next_visibilities, next_words = self.words(1, seed=1)
        beats = model.vis_packet(model.vis_header(2, True, False), words)
        beats += model.vis_packet(model.vis_header(1, False, True), next_words)
        passes, error = model.parse_vis_stream(beats)
        self.assertTrue(error)
        self.assertEqual([record["visibilities"] for record in passes], [visibilities[:2], next_visibilities])
        self.assertEqual((passes[1]["first"], passes[1]["last"]), (False, True))

    def test_count_over_limit(self):
        visibilities, words = self.words(300)
        passes, error = model.parse_vis_stream(model.vis_packet(model.vis_header(300, True, True), words))
        self.assertTrue(error)
        self.assertEqual(passes[0]["visibilities"], visibilities[:256])

    def test_count_over_limit_early_tlast(self):
        visibilities, words = self.words(100)
        passes, error = model.parse_vis_stream(model.vis_packet(model.vis_header(300, True, True), words))
        self.assertTrue(error)
        self.assertEqual(passes[0]["visibilities"], visibilities + [(0, 0, 0, 0, 0)] * 156)

    def test_error_is_sticky(self):
        _, words = self.words(3)
        beats = model.vis_packet(model.vis_header(2, True, True), words)
        beats += model.vis_packet(model.vis_header(3, True, True), words)
        passes, error = model.parse_vis_stream(beats)
        self.assertTrue(error)
        self.assertEqual(len(passes), 2)

    def test_unfinished_packet_does_not_run(self):
        _, words = self.words(3)
        beats = model.vis_packet(model.vis_header(3, True, True), words)
        passes, error = model.parse_vis_stream(beats[:3])
        self.assertEqual(passes, [])
        self.assertFalse(error)

    def test_screen_packets(self):
        rng = random.Random(5)
        screen_p, screen_q = unit_screen(rng), unit_screen(rng)
        words = model.screen_words(screen_p, screen_q)
        self.assertEqual(words[0] & 0xFFFF, screen_p[0][0] & 0xFFFF)
        self.assertEqual(words[0] >> 112, screen_p[3][1] & 0xFFFF)
        self.assertEqual(words[256] >> 32 & 0xFFFF, screen_q[1][0] & 0xFFFF)

        screens, error = model.parse_scr_stream(model.screen_packet(words))
        self.assertFalse(error)
        self.assertEqual(screens, [(screen_p, screen_q)])

        short = model.screen_packet(words[:3])
        long = model.screen_packet(words + [rng.getrandbits(128) for _ in range(4)])
        for packet in (short, long):
            self.assertTrue(model.parse_scr_stream(packet)[1])
        screens, _ = model.parse_scr_stream(short + long + model.screen_packet(words))
        self.assertEqual(len(screens), 3)
        self.assertEqual(screens[0][0][:12], screen_p[:12])
        self.assertEqual(screens[0][0][12:], [(0, 0)] * (model.PIXELS - 12))
        self.assertEqual(screens[0][1], [(0, 0)] * model.PIXELS)
        self.assertEqual(screens[1], (screen_p, screen_q))
        self.assertEqual(screens[2], (screen_p, screen_q))

    def test_missing_tlast_at_stream_end(self):
        visibilities, words = self.words(2)
        beats = [(model.vis_header(2, True, True), False)] + [(word, False) for word in words]
        passes, error = model.parse_vis_stream(beats)
        self.assertTrue(error)
        self.assertEqual(passes[0]["visibilities"], visibilities)

        screen = [(index, -index) for index in range(model.PIXELS)]
        words = model.screen_words(screen, screen)
        screens, error = model.parse_scr_stream([(word, False) for word in words])
        self.assertTrue(error)
        self.assertEqual(screens, [(screen, screen)])

    def test_passes_subgrids_and_beats(self):
        rng = random.Random(6)
        nterm = random_nterm(rng)
        screen_p, screen_q = unit_screen(rng), unit_screen(rng)
        first_pass = random_visibilities(rng, 2)
        second_pass = random_visibilities(rng, 1)
        passes = [
            (random_visibilities(rng, 3), True, False, screen_p, screen_q),
            (first_pass, True, False, screen_p, screen_q),
            (second_pass, False, True, screen_p, screen_q),
            (random_visibilities(rng, 1), True, True, screen_p, screen_q),
        ]
        vis_beats, scr_beats = build_streams(passes)

        # drop the last screen packet, so the fourth pass never runs
        result = model.run_streams(vis_beats, scr_beats[:-model.SCREEN_BEATS], nterm)
        self.assertEqual((result["pass_count"], result["subgrid_count"], result["error"]), (3, 1, 0))
        beats = result["subgrid_beats"]
        self.assertEqual(len(beats), model.SUBGRID_BEATS)
        self.assertEqual([index for index, (_, tlast) in enumerate(beats) if tlast], [model.SUBGRID_BEATS - 1])

        # the second pass overwrites the first one's sums and the third adds to them
        for pixel in (0, 1, 2, 3, 1022, 1023):
            expected = []
            for visibilities in (first_pass, second_pass):
                narrowed = model.narrow_sum(model.lane_sum(visibilities, pixel, nterm))
                gain = model.screen_gain(screen_p[pixel], screen_q[pixel])
                expected.append(model.screen_product(narrowed, gain))
            total = model.accumulate(expected[0], expected[1], False)
            tdata = beats[pixel // 2][0] >> (64 * (pixel % 2))
            self.assertEqual((model.to_signed(tdata, 32), model.to_signed(tdata >> 32, 32)), total)


if __name__ == "__main__":
    unittest.main()
