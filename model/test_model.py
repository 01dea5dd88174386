import unittest

from wmf_model import (CENTRE, DEFAULT_LUTS, FrameConfig, Luts, Pixel, Result,
                       capture_windows, column_beats, extract_window,
                       flow_in_words, position_class, refine_stream,
                       refine_window, weight, window_costs, window_weights)

MAX_LUTS = Luts([63] * 64, [15] * 6)


def flat_window(vx=100, vy=100, luma=50, occluded=True):
    return [Pixel(vx, vy, luma, occluded) for _ in range(25)]


class Weights(unittest.TestCase):
    def test_classes(self):
        expected = [5, 4, 3, 4, 5,
                    4, 2, 1, 2, 4,
                    3, 1, 0, 1, 3,
                    4, 2, 1, 2, 4,
                    5, 4, 3, 4, 5]
        self.assertEqual([position_class(k) for k in range(25)], expected)

    def test_default_lut(self):
        centre = Pixel(0, 0, 100)
        self.assertEqual(weight(centre, centre, 12, DEFAULT_LUTS), 59)
        self.assertEqual(weight(Pixel(0, 0, 110), centre, 13, DEFAULT_LUTS), 40)
        self.assertEqual(weight(Pixel(0, 0, 162), centre, 0, DEFAULT_LUTS), 0)
        self.assertEqual(weight(Pixel(0, 0, 161), centre, 0, DEFAULT_LUTS), 1)
        self.assertEqual(weight(Pixel(0, 0, 0), centre, 7, DEFAULT_LUTS), 0)
        self.assertEqual(weight(Pixel(0, 0, 100, True), centre, 7, DEFAULT_LUTS), 0)

    def test_saturated_difference(self):
        # |dY| = 200 must read entry 63, not entry 200 & 63 = 8
        luts = Luts([63] * 63 + [31], [15] * 6)
        centre = Pixel(0, 0, 0)
        self.assertEqual(weight(Pixel(0, 0, 200), centre, 13, luts), 29)
        self.assertEqual(weight(Pixel(0, 0, 62), centre, 13, luts), 59)

    def test_other_lut(self):
        luts = Luts([9] * 64, [0, 0, 0, 7, 0, 0])
        centre = Pixel(0, 0, 40)
        self.assertEqual(weight(Pixel(0, 0, 45), centre, 2, luts), 4)
        self.assertEqual(weight(centre, centre, 12, luts), 0)

    def test_lut_range_checked(self):
        with self.assertRaises(AssertionError):
            Luts([64] + [0] * 63)
        with self.assertRaises(AssertionError):
            Luts(spatial_lut=[16, 0, 0, 0, 0, 0])


class Argmin(unittest.TestCase):
    def test_two_neighbours(self):
        window = flat_window()
        window[CENTRE] = Pixel(0, 0, 50)
        window[13] = Pixel(16, 0, 50)
        weights = window_weights(window, DEFAULT_LUTS)
        costs = window_costs(window, weights)
        self.assertEqual((costs[12], costs[13], costs[0]), (752, 944, 20448))
        self.assertEqual(refine_window(window, DEFAULT_LUTS), Result(12, 0, 0))

    def test_occluded_centre_is_candidate(self):
        window = flat_window()
        window[CENTRE] = Pixel(0, 0, 50, True)
        window[13] = Pixel(16, 0, 50)
        self.assertEqual(refine_window(window, DEFAULT_LUTS), Result(13, 16, 0))

    def test_lowest_index_wins(self):
        window = flat_window(500, 500)
        window[11] = Pixel(-8, 0, 50)
        window[CENTRE] = Pixel(0, 0, 50, True)
        window[13] = Pixel(8, 0, 50)
        costs = window_costs(window, window_weights(window, DEFAULT_LUTS))
        self.assertEqual(costs[11:14], [752, 752, 752])
        self.assertEqual(refine_window(window, DEFAULT_LUTS), Result(11, -8, 0))

    def test_constant_window(self):
        window = flat_window(5, -3, occluded=False)
        self.assertEqual(refine_window(window, DEFAULT_LUTS), Result(0, 5, -3))

    def test_all_zero(self):
        window = [Pixel(k, -k, 50, True) for k in range(25)]
        self.assertEqual(refine_window(window, DEFAULT_LUTS), Result(12, 12, -12))

    def test_all_zero_from_luma(self):
        window = [Pixel(k, -k, 200) for k in range(25)]
        window[CENTRE] = Pixel(1, 1, 100, True)
        for corner in (0, 4, 20, 24):
            window[corner] = Pixel(corner, 0, 162)
        self.assertEqual(refine_window(window, DEFAULT_LUTS), Result(12, 1, 1))

    def test_centre_weight_only(self):
        window = [Pixel(k, 7, 80, True) for k in range(25)]
        window[CENTRE] = Pixel(3, 4, 80)
        self.assertEqual(refine_window(window, DEFAULT_LUTS), Result(12, 3, 4))
        window[3] = Pixel(3, 4, 80, True)
        self.assertEqual(refine_window(window, DEFAULT_LUTS), Result(3, 3, 4))

    def test_largest_cost(self):
        window = flat_window(2047, 2047, occluded=False)
        window[0] = Pixel(-2048, -2048, 50)
        costs = window_costs(window, window_weights(window, MAX_LUTS))
        self.assertEqual(costs[0], 24 * 59 * 8190)
        self.assertEqual(costs[1], 59 * 8190)
        self.assertEqual(refine_window(window, MAX_LUTS), Result(1, 2047, 2047))

    def test_cost_width_checked(self):
        window = flat_window(2047, 2047)
        window[0] = Pixel(-2048, -2048, 50)
        with self.assertRaises(AssertionError):
            window_costs(window, [100] * 25)


class Formats(unittest.TestCase):
    def test_pixel(self):
        pixel = Pixel(-2048, 2047, 255, True)
        self.assertEqual(pixel.pack(), 0x1FF7FF800)
        self.assertEqual(Pixel.unpack(0x1FF7FF800), pixel)

    def test_results(self):
        self.assertEqual(Result(12, -1, 1).pack_output(True, False, True), 0x65001FFF)
        self.assertEqual(Result(24, -2048, 2047).pack_tile(), 0x187FF800)


class Windows(unittest.TestCase):
    def test_border_replication(self):
        row = [Pixel(x, 0, 0) for x in range(8)]
        left = extract_window([row], 0, 0)
        right = extract_window([row], 7, 0)
        self.assertEqual([p.vx for p in left[:5]], [0, 0, 0, 1, 2])
        self.assertEqual([p.vx for p in right[20:]], [5, 6, 7, 7, 7])

        rows = [[Pixel(x, y, 0) for x in range(8)] for y in range(2)]
        window = extract_window(rows, 1, 1)
        self.assertEqual([window[5 * i].vy for i in range(5)], [0, 0, 1, 1, 1])

    def test_slot_masks(self):
        rows = [[Pixel(x, y, x + y) for x in range(16)] for y in range(3)]
        expected = {0: [0b00111, 0b01000, 0b10000],
                    1: [0b00011, 0b00100, 0b01000, 0b10000],
                    7: [0b00001, 0b00010, 0b00100, 0b01000, 0b10000],
                    14: [0b00001, 0b00010, 0b00100, 0b11000],
                    15: [0b00001, 0b00010, 0b11100]}
        for x, masks in expected.items():
            beats = column_beats(rows, x, 0)
            self.assertEqual([b.slots for b in beats], masks)
            self.assertEqual([b.last for b in beats], [False] * (len(masks) - 1) + [True])
            self.assertEqual(capture_windows(beats), [extract_window(rows, x, 0)])


class Stream(unittest.TestCase):
    def test_flags_and_stray_end(self):
        first = [[Pixel(x, y, 10) for x in range(8)] for y in range(2)]
        second = [[Pixel(-x, 0, 10) for x in range(8)]]
        words = flow_in_words(first, stray_end={(3, 0)}) + flow_in_words(second)
        self.assertEqual(words[3] >> 33, 1)
        result = refine_stream(words, [FrameConfig(2), FrameConfig(4)])
        self.assertEqual(result.frame_lengths, [16, 8])
        self.assertTrue(result.stray_end_of_frame)

        flags = [w >> 24 & 7 for w in result.words]
        expected = [0] * 24
        expected[0] = expected[16] = 0b001
        expected[7] = 0b010
        expected[15] = expected[23] = 0b110
        self.assertEqual(flags, expected)

    def test_stream_must_end_frames(self):
        rows = [[Pixel(0, 0, 0) for _ in range(8)] for _ in range(2)]
        words = flow_in_words(rows)
        with self.assertRaises(ValueError):
            refine_stream(words[:-1], [FrameConfig(4)])


if __name__ == "__main__":
    unittest.main()
