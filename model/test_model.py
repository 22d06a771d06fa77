# ------------------------------------------------------------------
# test_model.py    Hand-worked cases for the reference model
# ------------------------------------------------------------------

import unittest

from flc_model import BIST_START, MARK, run


# ------------------------------------------------------------------
# Input beats
# ------------------------------------------------------------------

def ev(time, row, col, intensity=1):
    return (time << 32) | (row << 22) | (col << 12) | intensity


def end(time, low=0):
    return (1 << 62) | (time << 32) | low


def cfg(space=16, window=2, timeout=3, duration=1000, extra=0, minimum=0):
    return (2 << 62) | extra | (duration << 32) | (timeout << 24) | (window << 16) | (minimum << 10) | space


def reserved(low=0):
    return (3 << 62) | low


# ------------------------------------------------------------------
# Expected records
# ------------------------------------------------------------------

def group(time, count, flash, first, row, col, s=0, z=0, o=0, u=0, f=0):
    beat0 = (1 << 60) | (s << 59) | (z << 58) | (o << 57) | (u << 56) | (f << 55) | (time << 32) | count
    beat1 = (flash << 48) | (first << 32) | (row << 14) | col
    return [(beat0, 0), (beat1, 1)]


def flash(reason, count, first, last, flash_id, row, col):
    beat0 = (2 << 60) | (reason << 58) | (count << 48) | (first << 32) | (last << 16) | flash_id
    return [(beat0, 0), ((row << 12) | col, 1)]


def error(code, beat):
    return [((4 << 60) | (code << 56) | ((beat >> 62) << 48) | (beat & ((1 << 48) - 1)), 1)]


def answer(space=16, window=2, timeout=3, duration=1000, minimum=0):
    return [((3 << 60) | (duration << 32) | (timeout << 24) | (window << 16) | (minimum << 10) | space, 1)]


def restart(fails=0):
    return [((5 << 60) | ((1 if fails else 0) << 15) | fails, 1)]


def single(time, row, col, flash_id, first, o=0):
    return group(time, 1, flash_id, first, 16 * row, 16 * col, o=o)


def dropped(time, count, row, col, s=0, z=0):
    return group(time, count, 1023, 0, row, col, s=s, z=z, f=1)


# ------------------------------------------------------------------
# Ingress and errors
# ------------------------------------------------------------------

class Ingress(unittest.TestCase):

    def test_order(self):
        beats = [ev(5, 2, 3, 10), ev(5, 2, 3, 11), ev(5, 1, 9, 1), ev(5, 2, 4, 12), end(5)]
        # I = 22, I*row = 44, I*col = 30 + 48 = 78, col = floor(1248 / 22) = 56
        expected = error(1, beats[1]) + error(1, beats[2]) + group(5, 2, 0, 5, 32, 56, o=1)
        self.assertEqual(run(beats), expected)

    def test_late(self):
        beats = [ev(5, 0, 0), end(5), ev(5, 1, 1), end(3), ev(6, 0, 0), ev(4, 2, 2), end(5, 0x1234), end(6)]
        expected = single(5, 0, 0, 0, 5, o=1)
        expected += error(2, beats[2]) + error(2, beats[3])
        expected += error(2, beats[5]) + error(2, beats[6])
        expected += single(6, 0, 0, 0, 5)
        self.assertEqual(run(beats), expected)

    def test_held_between_frames_confirmed(self):
        beats = [end(5), ev(8, 1, 1, 1), ev(8, 1, 2, 3), end(8)]
        # I = 4, I*col = 1 + 6 = 7, col = 28
        expected = group(8, 2, 0, 8, 16, 28, o=1)
        self.assertEqual(run(beats), expected)

    def test_held_end_confirmed_by_end(self):
        beats = [end(5), end(8), end(8)]
        self.assertEqual(run(beats), error(2, beats[2]))

    def test_held_between_frames_dropped(self):
        beats = [end(5), ev(9, 0, 0), ev(6, 3, 3), end(6)]
        expected = error(3, beats[1]) + single(6, 3, 3, 0, 6, o=1)
        self.assertEqual(run(beats), expected)

    def test_held_inside_frame_dropped(self):
        beats = [ev(6, 3, 3), end(8), ev(6, 3, 5), end(6)]
        expected = error(3, beats[1]) + single(6, 3, 5, 0, 6, o=1) + single(6, 3, 3, 1, 6, o=1)
        model = run([cfg(space=0)] + beats)
        self.assertEqual(model, answer(space=0) + expected)

    def test_held_then_jump_again(self):
        beats = [end(5), ev(9, 0, 0), ev(12, 0, 0), ev(12, 0, 1), end(12)]
        expected = error(3, beats[1]) + group(12, 2, 0, 12, 0, 8, o=1)
        self.assertEqual(run(beats), expected)

    def test_end_lost(self):
        beats = [ev(5, 4, 4), ev(6, 0, 0), ev(6, 0, 1), end(6)]
        expected = error(6, end(5)) + single(5, 4, 4, 0, 5, o=1)
        expected += group(6, 2, 0, 5, 0, 8)
        self.assertEqual(run(beats), expected)

    def test_end_lost_held_end(self):
        beats = [ev(5, 4, 4), end(7), ev(7, 9, 9), end(8)]
        expected = error(6, end(5)) + single(5, 4, 4, 0, 5, o=1) + error(2, beats[2])
        self.assertEqual(run(beats), expected)

    def test_config_between_and_inside(self):
        beats = [cfg(space=5, window=1, timeout=2, duration=7, extra=(0x3FFF << 48) | (0x3F << 10)),
                 ev(1, 0, 0), cfg(space=9), end(1)]
        expected = answer(space=5, window=1, timeout=2, duration=7, minimum=63)
        expected += error(4, beats[2]) + dropped(1, 1, 0, 0)
        self.assertEqual(run(beats), expected)

    def test_config_takes_effect_next_frame(self):
        # Same pixel shifted by 1 px, joins at space 16, not at space 0
        beats = [ev(1, 10, 10), end(1), cfg(space=0), ev(2, 10, 11), end(2)]
        expected = single(1, 10, 10, 0, 1, o=1) + answer(space=0) + single(2, 10, 11, 1, 2, o=1)
        self.assertEqual(run(beats), expected)

    def test_reserved_kind(self):
        beats = [reserved(0xABC), ev(3, 0, 0), reserved(7), end(3)]
        expected = error(5, beats[0]) + error(5, beats[2]) + single(3, 0, 0, 0, 3, o=1)
        self.assertEqual(run(beats), expected)

    def test_reserved_after_held(self):
        beats = [end(3), end(9), reserved(1), end(4)]
        expected = error(3, beats[1]) + error(5, beats[2])
        self.assertEqual(run(beats), expected)

    def test_config_after_held(self):
        beats = [end(3), ev(9, 0, 0), cfg(space=4), end(4)]
        expected = error(3, beats[1]) + answer(space=4)
        self.assertEqual(run(beats), expected)

    def test_labels_exhausted(self):
        # 257 isolated pixels in row 0, then row 1 under the first and the dropped one
        beats = [ev(2, 0, 2 * k) for k in range(257)] + [ev(2, 1, 0), ev(2, 1, 512), end(2)]
        output = run(beats)
        self.assertEqual(output[:2], error(7, beats[256]) + error(7, beats[258]))
        groups = output[2:]
        self.assertEqual(len(groups), 2 * 256)
        # Lowest root last, holding (0,0) and (1,0)
        self.assertEqual(groups[-2][0], (1 << 60) | (2 << 32) | 2)
        self.assertEqual(groups[-1][0] & ((1 << 28) - 1), (8 << 14) | 0)

    def test_mark_ignored(self):
        beats = [ev(3, 0, 0), MARK, end(3)]
        self.assertEqual(run(beats), single(3, 0, 0, 0, 3, o=1))


# ------------------------------------------------------------------
# Labelling and sums
# ------------------------------------------------------------------

class Labelling(unittest.TestCase):

    def test_u_shape(self):
        pixels = [(0, 0), (0, 4), (1, 0), (1, 4), (2, 0), (2, 1), (2, 2), (2, 3), (2, 4)]
        beats = [ev(1, r, c) for r, c in pixels] + [end(1)]
        # Sum row 12, sum col 18, N 9: row floor(192 / 9) = 21, col 32
        self.assertEqual(run(beats), group(1, 9, 0, 1, 21, 32, o=1))

    def test_two_labels_merge(self):
        beats = [ev(1, 0, 0, 2), ev(1, 0, 2, 2), ev(1, 1, 1, 4), end(1)]
        # I 8, I*row 4, I*col 8: row 8, col 16
        self.assertEqual(run(beats), group(1, 3, 0, 1, 8, 16, o=1))

    def test_group_order(self):
        # Group with first event (0,50) comes after the one starting at (3,0)
        beats = [cfg(space=0), ev(1, 0, 50), ev(1, 1, 50), ev(1, 3, 0), end(1)]
        expected = answer(space=0) + single(1, 3, 0, 0, 1, o=1)
        expected += group(1, 2, 1, 1, 8, 800, o=1)
        self.assertEqual(run(beats), expected)

    def test_empty_row_in_column(self):
        beats = [cfg(space=0), ev(1, 2, 100), ev(1, 4, 100), end(1)]
        expected = answer(space=0) + single(1, 4, 100, 0, 1, o=1) + single(1, 2, 100, 1, 1, o=1)
        self.assertEqual(run(beats), expected)

    def test_empty_frame_between(self):
        beats = [ev(0, 5, 100), end(0), end(1), ev(2, 6, 100), end(2)]
        expected = single(0, 5, 100, 0, 0, o=1) + single(2, 6, 100, 0, 0)
        self.assertEqual(run(beats), expected)

    def test_saturation(self):
        beats = [ev(1, r, c, 4095) for r in (1022, 1023) for c in range(1024)] + [end(1)]
        # I = 8386560, I*row = 8575257600 saturates, I*col = 4289725440
        # row floor(16 * 4294967295 / 8386560) = 8194, col 16 * 511.5 = 8184
        self.assertEqual(run(beats), group(1, 2048, 0, 1, 8194, 8184, s=1, o=1))

    def test_centroid_maximum(self):
        beats = [ev(1, 1023, 1022, 1), ev(1, 1023, 1023, 4095), end(1)]
        # row 16 * 1023 = 16368, col floor(16 * (4095 * 1023 + 1022) / 4096) = 16367
        self.assertEqual(run(beats), group(1, 2, 0, 1, 16368, 16367, o=1))

    def test_zero_intensity(self):
        beats = [ev(1, 7, 9, 0), ev(1, 7, 10, 0), end(1)]
        self.assertEqual(run(beats), group(1, 2, 0, 1, 0, 0, z=1, o=1))


# ------------------------------------------------------------------
# Flash table
# ------------------------------------------------------------------

class Flashes(unittest.TestCase):

    def test_sweep_timeout(self):
        beats = [ev(10, 1, 2), end(10), end(11), end(12), end(13), end(14)]
        expected = single(10, 1, 2, 0, 10, o=1) + flash(1, 1, 10, 10, 0, 4, 8)
        self.assertEqual(run(beats), expected)

    def test_sweep_duration(self):
        beats = [cfg(duration=3)]
        for time in range(10, 14):
            beats += [ev(time, 1, 2), end(time)]
        expected = answer(duration=3) + single(10, 1, 2, 0, 10, o=1)
        expected += single(11, 1, 2, 0, 10) + single(12, 1, 2, 0, 10)
        expected += flash(2, 3, 10, 12, 0, 4, 8) + single(13, 1, 2, 0, 13, o=1)
        self.assertEqual(run(beats), expected)

    def test_duration_past_frame_count(self):
        # One group every 254 frames joins flash 0 until it has lasted
        # 259 * 254 = 65,786 frames, which reads as 250 modulo 2^16
        start = 40000
        times = [(start + 1 + 254 * k) & 0xFFFF for k in range(263)]
        beats = [cfg(space=4, window=255, timeout=255, duration=65535), end(start)]
        for time in times:
            beats += [ev(time, 700, 700, 9), ev(time, 701, 700, 9), end(time)]
        expected = answer(space=4, window=255, timeout=255, duration=65535)
        for k, time in enumerate(times):
            if k == 259:
                expected += flash(2, 255, times[0], times[258], 0, 2802, 2800)
            first = times[0] if k < 259 else times[259]
            expected += group(time, 2, 0, first, 11208, 11200, o=int(k in (0, 259)))
        self.assertEqual(run(beats), expected)

    def test_duration_of_exactly_frame_count(self):
        # Steps of 255, then 254 and 2: lasted 2^16 frames, age 0
        times = [5 + 255 * k for k in range(257)] + [5 + 65534 - 65536, 5, 6]
        beats = [cfg(window=255, timeout=255, duration=65535)]
        for time in times:
            beats += [ev(time, 1, 2), end(time)]
        expected = answer(window=255, timeout=255, duration=65535)
        for time in times[:258]:
            expected += single(time, 1, 2, 0, 5, o=int(time == 5))
        expected += flash(2, 255, 5, times[257], 0, 4, 8) + single(5, 1, 2, 0, 5, o=1) + single(6, 1, 2, 0, 5)
        self.assertEqual(run(beats), expected)

    def test_duration_largest_below_frame_count(self):
        # 257 steps of 255 frames: lasted 65,535, the largest duration
        times = [(5 + 255 * k) & 0xFFFF for k in range(258)]
        beats = [cfg(window=255, timeout=255, duration=65535)]
        for time in times:
            beats += [ev(time, 1, 2), end(time)]
        expected = answer(window=255, timeout=255, duration=65535)
        for time in times[:257]:
            expected += single(time, 1, 2, 0, 5, o=int(time == 5))
        expected += flash(2, 255, 5, times[256], 0, 4, 8) + single(times[257], 1, 2, 0, times[257], o=1)
        self.assertEqual(run(beats), expected)

    def test_oldest_candidate(self):
        # Flash 1 opens at frame 10, flash 0 reopens at frame 14, the group of frame 15 sits between
        beats = [cfg(space=10), ev(10, 100, 100), ev(10, 300, 300), end(10)]
        for time in (11, 12, 13):
            beats += [ev(time, 100, 100), end(time)]
        beats += [ev(14, 100, 100), ev(14, 100, 120), end(14), ev(15, 100, 110), end(15)]
        expected = answer(space=10)
        expected += single(10, 300, 300, 0, 10, o=1) + single(10, 100, 100, 1, 10, o=1)
        for time in (11, 12, 13):
            expected += single(time, 100, 100, 1, 10)
        expected += flash(1, 1, 10, 10, 0, 1200, 1200)
        expected += single(14, 100, 120, 0, 14, o=1) + single(14, 100, 100, 1, 10)
        expected += single(15, 100, 110, 1, 10)
        self.assertEqual(run(beats), expected)

    def test_equal_age_lowest_identifier(self):
        beats = [cfg(space=10), ev(10, 100, 100), ev(10, 100, 120), end(10), ev(11, 100, 110), end(11)]
        expected = answer(space=10)
        expected += single(10, 100, 120, 0, 10, o=1) + single(10, 100, 100, 1, 10, o=1)
        expected += single(11, 100, 110, 0, 10)
        self.assertEqual(run(beats), expected)

    def test_window(self):
        # Last group 3 frames ago is out of a window of 2, flash still open at timeout 3
        beats = [ev(10, 1, 1), end(10), end(11), end(12), ev(13, 1, 1), end(13)]
        expected = single(10, 1, 1, 0, 10, o=1) + single(13, 1, 1, 1, 13, o=1)
        self.assertEqual(run(beats), expected)

    def test_table_full(self):
        beats = [cfg(space=0, window=255, timeout=255)]
        beats += [ev(1, 0, 2 * k) for k in range(65)] + [end(1)]
        expected = answer(space=0, window=255, timeout=255)
        for k in range(64, 0, -1):
            expected += single(1, 0, 2 * k, 64 - k, 1, o=1)
        expected += group(1, 1, 1023, 0, 0, 0, u=1)
        self.assertEqual(run(beats, lanes=1), expected)

    def test_table_full_default_lanes(self):
        beats = [cfg(space=0, window=255, timeout=255)]
        for time, row in ((1, 0), (2, 2), (3, 4)):
            beats += [ev(time, row, 2 * k) for k in range(256)] + [end(time)]
        output = run(beats)
        self.assertEqual(len(output), 1 + 2 * 768)
        self.assertEqual(output[-1], ((1023 << 48) | (4 * 16 << 14), 1))
        self.assertEqual(output[-2][0] >> 56, 0x11)
        self.assertEqual(output[-1 - 768][0] >> 48, 383)
        self.assertEqual(output[-768][0] >> 56, 0x11)

    def test_table_full_eight_lanes(self):
        # Identifiers run to 511, and the group after the last free slot
        # finds the table full
        beats = [cfg(space=0, window=255, timeout=255)]
        for time, row in ((1, 0), (2, 2), (3, 4)):
            beats += [ev(time, row, 2 * k) for k in range(256)] + [end(time)]
        output = run(beats, lanes=8)
        self.assertEqual(len(output), 1 + 2 * 768)
        self.assertEqual(output[2 * 512], ((511 << 48) | (2 << 32) | (2 * 16 << 14), 1))
        self.assertEqual(output[1 + 2 * 512][0] >> 56, 0x11)
        self.assertEqual(output[-1], ((1023 << 48) | (4 * 16 << 14), 1))


# ------------------------------------------------------------------
# Minimum group size
# ------------------------------------------------------------------

class MinimumSize(unittest.TestCase):

    def test_answer_echo(self):
        beats = [cfg(space=7, minimum=0x2A, extra=0x3FFF << 48)]
        self.assertEqual(run(beats), answer(space=7, minimum=0x2A))

    def test_zero_and_one_filter_nothing(self):
        frames = []
        for time in (1, 2, 3):
            frames += [ev(time, 5, 5), ev(time, 40, 40), ev(time, 40, 41), end(time)]
        plain = run([cfg()] + frames)
        for minimum in (0, 1):
            output = run([cfg(minimum=minimum)] + frames)
            self.assertEqual(output[0], answer(minimum=minimum)[0])
            self.assertEqual(output[1:], plain[1:])
            self.assertFalse(any(last == 0 and (data >> 55) & 1 for data, last in output))

    def test_edge(self):
        # Three events reach a minimum of 3, two do not
        beats = [cfg(minimum=3), ev(4, 10, 10), ev(4, 10, 11), ev(4, 10, 12),
                 ev(4, 300, 300), ev(4, 300, 301), end(4)]
        expected = answer(minimum=3) + dropped(4, 2, 4800, 4808) + group(4, 3, 0, 4, 160, 176, o=1)
        self.assertEqual(run(beats), expected)

    def test_largest_minimum(self):
        beats = [cfg(minimum=63)]
        beats += [ev(2, 100, c) for c in range(63)] + [ev(2, 500, c) for c in range(62)] + [end(2)]
        # Columns 0 to 62 give 16 * 31, columns 0 to 61 give 16 * 30.5
        expected = answer(minimum=63) + dropped(2, 62, 8000, 488) + group(2, 63, 0, 2, 1600, 496, o=1)
        self.assertEqual(run(beats), expected)

    def test_filtered_group_joins_nothing(self):
        # The group of frame 2 lies on the open flash, yet neither joins
        # nor moves its last frame, so the sweep closes it at frame 5
        beats = [ev(1, 8, 8), ev(1, 8, 9), end(1), cfg(minimum=2), ev(2, 8, 8), end(2)]
        beats += [end(3), end(4), end(5)]
        expected = group(1, 2, 0, 1, 128, 136, o=1) + answer(minimum=2) + dropped(2, 1, 128, 128)
        expected += flash(1, 1, 1, 1, 0, 32, 34)
        self.assertEqual(run(beats), expected)

    def test_eligible_per_group(self):
        # Minimum 3 set between frames 9 and 10: the last group of frame 9
        # passes, and in frame 10 the group of one event is dropped both
        # before and after a group that passes
        beats = [ev(9, 100, 100), ev(9, 300, 300), ev(9, 300, 301), ev(9, 301, 300), end(9), cfg(minimum=3)]
        beats += [ev(10, 100, 101), ev(10, 300, 300), ev(10, 300, 301), ev(10, 301, 300), ev(10, 600, 5), end(10)]
        expected = group(9, 3, 0, 9, 4805, 4805, o=1) + single(9, 100, 100, 1, 9, o=1) + answer(minimum=3)
        expected += dropped(10, 1, 9600, 80) + group(10, 3, 0, 9, 4805, 4805) + dropped(10, 1, 1600, 1616)
        self.assertEqual(run(beats), expected)

    def test_inside_frame_rejected(self):
        beats = [cfg(minimum=2), ev(3, 0, 0), cfg(minimum=0), ev(3, 9, 9), end(3), ev(4, 9, 9), ev(4, 9, 10), end(4)]
        expected = answer(minimum=2) + error(4, beats[2]) + dropped(3, 1, 144, 144) + dropped(3, 1, 0, 0)
        expected += group(4, 2, 0, 4, 144, 152, o=1)
        self.assertEqual(run(beats), expected)

    def test_config_after_held_beat(self):
        beats = [end(3), end(9), cfg(minimum=2), ev(4, 0, 0), end(4)]
        expected = error(3, beats[1]) + answer(minimum=2) + dropped(4, 1, 0, 0)
        self.assertEqual(run(beats), expected)

    def test_filtered_against_full_table(self):
        beats = [cfg(space=0, window=255, timeout=255)]
        beats += [ev(1, 0, 2 * k) for k in range(64)] + [end(1)]
        beats += [cfg(space=0, window=255, timeout=255, minimum=2), ev(2, 20, 0), ev(2, 40, 0), ev(2, 40, 1), end(2)]
        output = run(beats, lanes=1)
        expected = group(2, 2, 1023, 0, 640, 8, u=1) + dropped(2, 1, 320, 0)
        self.assertEqual(output[-4:], expected)

    def test_zero_intensity_dropped(self):
        beats = [cfg(minimum=4), ev(1, 7, 9, 0), ev(1, 7, 10, 0), end(1)]
        self.assertEqual(run(beats), answer(minimum=4) + dropped(1, 2, 0, 0, z=1))

    def test_saturated_group_passes(self):
        beats = [cfg(minimum=63)] + [ev(1, r, c, 4095) for r in (1022, 1023) for c in range(1024)] + [end(1)]
        self.assertEqual(run(beats), answer(minimum=63) + group(1, 2048, 0, 1, 8194, 8184, s=1, o=1))

    def test_reset_value(self):
        beats = [ev(1, 3, 3), end(1)]
        self.assertEqual(run(beats), single(1, 3, 3, 0, 1, o=1))

    def test_bist_keeps_minimum(self):
        beats = [cfg(minimum=2), ev(1, 3, 3), ev(1, 3, 4), end(1), BIST_START, ev(2, 3, 3), end(2)]
        expected = answer(minimum=2) + group(1, 2, 0, 1, 48, 56, o=1) + flash(3, 1, 1, 1, 0, 12, 14)
        expected += restart() + dropped(2, 1, 48, 48)
        self.assertEqual(run(beats), expected)


# ------------------------------------------------------------------
# BIST directive
# ------------------------------------------------------------------

class Bist(unittest.TestCase):

    def test_mid_frame(self):
        beats = [cfg(space=0), ev(1, 5, 5), ev(1, 9, 9), end(1), ev(2, 0, 0), BIST_START, ev(2, 3, 3), end(2),
                 ev(3, 9, 9), end(3)]
        expected = answer(space=0) + single(1, 9, 9, 0, 1, o=1) + single(1, 5, 5, 1, 1, o=1)
        expected += single(2, 3, 3, 2, 2, o=1) + single(2, 0, 0, 3, 2, o=1)
        expected += flash(3, 1, 1, 1, 0, 36, 36) + flash(3, 1, 1, 1, 1, 20, 20)
        expected += flash(3, 1, 2, 2, 2, 12, 12) + flash(3, 1, 2, 2, 3, 0, 0)
        expected += restart() + single(3, 9, 9, 0, 3, o=1)
        self.assertEqual(run(beats), expected)

    def test_after_held_beat(self):
        beats = [end(1), ev(5, 0, 0), BIST_START, end(2), ev(3, 0, 0), end(3)]
        expected = error(3, beats[1]) + restart(0b101) + single(3, 0, 0, 0, 3, o=1)
        self.assertEqual(run(beats, fails=0b101), expected)


if __name__ == "__main__":
    unittest.main()
