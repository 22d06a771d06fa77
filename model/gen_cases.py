# ------------------------------------------------------------------
# gen_cases.py    Writes the stream test cases from fixed seeds
# ------------------------------------------------------------------
"""Run as python3 model/gen_cases.py [OUTDIR]; OUTDIR defaults to tests/cases/eco1.
Each case gives NAME.in.hex (beats and directives) and NAME.out.hex (tlast digit and data),
for six lanes in OUTDIR and for eight lanes in OUTDIR/lanes8."""

import math
import os
import random
import sys

from flc_model import BIST_START, LABELS, MARK, run

# ------------------------------------------------------------------
# Beats
# ------------------------------------------------------------------

def ev(time, row, col, intensity):
    return ((time & 0xFFFF) << 32) | (row << 22) | (col << 12) | intensity


def end(time, low=0):
    return (1 << 62) | ((time & 0xFFFF) << 32) | low


def cfg(space=16, window=2, timeout=3, duration=1000, extra=0, minimum=0):
    return (2 << 62) | extra | (duration << 32) | (timeout << 24) | (window << 16) | (minimum << 10) | space


def reserved(low=0):
    return (3 << 62) | low


# ------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------

def inside(row, col):
    return 0 <= row < 1024 and 0 <= col < 1024


def blob(rng, row, col, radius, holes):
    pixels = []
    span = int(math.ceil(radius))
    for dr in range(-span, span + 1):
        for dc in range(-span, span + 1):
            if dr * dr + dc * dc <= radius * radius and rng.random() >= holes and inside(row + dr, col + dc):
                pixels.append((row + dr, col + dc))
    return pixels


def walk(rng, row, col, size):
    pixels = {(row, col)}
    while len(pixels) < size:
        r, c = rng.choice(sorted(pixels))
        r += rng.randint(-1, 1)
        c += rng.randint(-1, 1)
        if inside(r, c):
            pixels.add((r, c))
    return sorted(pixels)


def small_group(rng, row, col):
    shapes = [[(0, 0), (0, 1)], [(0, 0), (1, 0)], [(0, 0), (1, 1)], [(0, 1), (1, 0)],
              [(0, 0), (0, 1), (1, 1)], [(0, 0), (1, 0), (1, 1)], [(0, 1), (1, 0), (1, 1)],
              [(0, 0), (0, 1), (1, 0), (1, 1)], [(0, 0), (1, 1), (2, 2)], [(0, 2), (1, 1), (2, 0), (2, 1)]]
    return [(row + dr, col + dc) for dr, dc in rng.choice(shapes)]


def events(time, pixels, intensity):
    return [ev(time, r, c, intensity(r, c)) for r, c in sorted(set(pixels))]


def frame(time, pixels, intensity):
    return events(time, pixels, intensity) + [end(time)]


def constant(value):
    return lambda row, col: value


def random_intensity(rng, low=1):
    return lambda row, col: rng.randint(low, 4095)


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def case_workload():
    rng = random.Random(1101)
    beats = []
    time = 200

    # Event-heavy frames, flashes persisting across frames
    tracks = [[180, 220], [300, 700], [640, 380], [820, 860]]
    for _ in range(8):
        present = rng.sample(range(4), rng.randint(2, 4))
        pixels = []
        for index in sorted(present):
            track = tracks[index]
            track[0] += rng.randint(-2, 2)
            track[1] += rng.randint(-2, 2)
            pixels += blob(rng, track[0], track[1], rng.uniform(4.6, 8.0), 0.08)
        beats += frame(time, pixels, random_intensity(rng))
        time += 1

    beats.append(MARK)

    # Group-heavy frames, spread on a grid of 48 sources
    sources = [(row * 128 + rng.randint(20, 100), col * 128 + rng.randint(20, 100))
               for row in range(8) for col in range(6)]
    for _ in range(8):
        pixels = []
        for index in sorted(rng.sample(range(len(sources)), rng.randint(30, 40))):
            row, col = sources[index]
            row += rng.randint(-2, 2)
            col += rng.randint(-2, 2)
            sources[index] = (row, col)
            pixels += small_group(rng, row, col)
        beats += frame(time, pixels, random_intensity(rng))
        time += 1
    return beats


def random_frames(seed, start, count):
    rng = random.Random(seed)
    beats = []
    time = start
    previous = time - 1
    centres = []
    lose_end = False

    for _ in range(count):
        # Configuration between frames
        if rng.random() < 0.12 and not lose_end:
            extra = rng.choice([0, 0, (rng.getrandbits(14) << 48) | (rng.getrandbits(6) << 10)])
            beats.append(cfg(space=rng.randint(0, 40), window=rng.randint(0, 6), timeout=rng.randint(0, 8),
                             duration=rng.choice([rng.randint(1, 40), 1000]), extra=extra))

        # Time gap, confirmed by the second beat of the frame
        if rng.random() < 0.1:
            time = (time + rng.randint(1, 8)) & 0xFFFF
            empty = False
        else:
            empty = rng.random() < 0.12

        # Unconfirmed jump between frames
        if rng.random() < 0.08 and not lose_end:
            jump = (time + rng.randint(2, 50)) & 0xFFFF
            beats.append(ev(jump, rng.randint(0, 1023), 5, 9) if rng.random() < 0.5 else end(jump))

        pixels = []
        if not empty:
            for _ in range(rng.randint(1, 8)):
                if centres and rng.random() < 0.5:
                    row, col = rng.choice(centres)
                    row = min(max(row + rng.randint(-4, 4), 0), 1023)
                    col = min(max(col + rng.randint(-4, 4), 0), 1023)
                else:
                    row, col = rng.randint(0, 1023), rng.randint(0, 1023)
                pixels += walk(rng, row, col, rng.randint(1, 30))
            centres = [(r, c) for r, c in pixels[:: max(1, len(pixels) // 6)]]
        low = rng.random() < 0.1
        body = events(time, pixels, random_intensity(rng, 0 if low else 1))
        if rng.random() < 0.3 and body:
            body[0] |= rng.getrandbits(14) << 48

        # Errors inside the frame
        if rng.random() < 0.35 and len(body) > 2:
            position = rng.randint(1, len(body) - 1)
            choice = rng.randint(0, 5)
            if choice == 0:
                bad = body[rng.randint(0, position - 1)] & ~0xFFF | rng.randint(0, 4095)
            elif choice == 1:
                bad = ev(previous, rng.randint(0, 1023), rng.randint(0, 1023), 77)
            elif choice == 2:
                bad = reserved(rng.getrandbits(48))
            elif choice == 3:
                bad = cfg(space=3, extra=rng.getrandbits(6) << 10)
            elif choice == 4:
                bad = end((time + rng.randint(1, 20)) & 0xFFFF)
            else:
                bad = ev((time + rng.randint(1, 20)) & 0xFFFF, 0, 0, 1)
            body.insert(position, bad)

        if lose_end and not body:
            beats.append(end(previous))
        lose_end = False
        beats += body
        if body and rng.random() < 0.08:
            lose_end = True
        else:
            beats.append(end(time, rng.choice([0, 0, rng.getrandbits(32)])))
        previous = time
        time = (time + 1) & 0xFFFF
    if lose_end:
        beats.append(end(previous))
    return beats


def case_random_1():
    return random_frames(2201, 40, 28)


def case_random_2():
    return random_frames(2202, 65526, 28)


def case_errors():
    beats = [cfg(space=12, window=2, timeout=3, duration=500, extra=(0x2A5A << 48) | (0x3F << 10))]

    # Frame 10 with errors 1, 2, 3, 4 and 5 inside
    beats += [ev(10, 3, 3, 100), ev(10, 3, 4, 200), ev(10, 3, 4, 300), ev(10, 2, 9, 400), ev(10, 4, 4, 500),
              ev(9, 5, 5, 600), end(8), cfg(space=1), reserved(0x123456789ABC), ev(10, 5, 5, 700),
              end(12), ev(10, 6, 6, 800), ev(15, 0, 0, 1), reserved(5), ev(10, 7, 7, 900),
              end(13), cfg(space=2), ev(10, 8, 8, 1000), end(10)]

    # Between frames: late, unconfirmed jumps, jump before configuration and kind 11
    beats += [ev(10, 0, 0, 1), end(9, 0xDEAD), end(30), ev(11, 20, 20, 50), ev(11, 20, 21, 60), end(11),
              ev(20, 1, 1, 1), cfg(space=12, window=2, timeout=3, duration=500), end(40), reserved(0),
              end(12)]

    # Confirmed jumps: event by event, empty frame end by frame end
    beats += [ev(15, 20, 22, 70), ev(15, 21, 22, 80), end(15), end(17), end(17), ev(18, 3, 4, 5), end(18)]

    # Lost frame ends: confirmed by an event, then by a frame end
    beats += [ev(19, 20, 23, 90), ev(20, 20, 24, 100), ev(20, 20, 25, 110), end(20)]
    beats += [ev(21, 9, 9, 9), ev(23, 20, 25, 120), end(23)]

    # Labels exhausted
    pixels = [(row, col) for row in range(0, 8, 2) for col in range(0, 130, 2)]
    beats += [ev(24, r, c, 10) for r, c in pixels]
    beats += [ev(24, 7, 0, 11), ev(24, 7, 3, 12), ev(24, 7, 126, 13), ev(24, 9, 600, 14), ev(24, 10, 600, 15),
              end(24)]

    # Clean frame afterwards
    beats += frame(25, [(20, 25), (20, 26), (40, 40)], constant(33))
    return beats


def case_rows():
    beats = []

    # Empty frame between two frames
    beats += frame(0, [(1, 10), (5, 100)], constant(40)) + [end(1)]
    beats += frame(2, [(6, 100), (6, 300)], constant(41))

    # Empty rows in the same and adjacent columns, over consecutive frames
    pattern = [(2, 100), (4, 100), (2, 200), (4, 201), (2, 300), (3, 301), (2, 400), (5, 400),
               (10, 500), (12, 499), (12, 501), (14, 500), (20, 600), (21, 600), (23, 600), (24, 600),
               (30, 1023), (31, 0), (40, 0), (41, 1023), (1020, 700), (1022, 700), (1023, 701)]
    for time in (3, 4, 5):
        beats += frame(time, pattern, lambda r, c: (r * 7 + c) & 0xFFF)

    # Last row of one frame, first row of the next
    beats += frame(6, [(7, 500), (1023, 10)], constant(100))
    beats += frame(7, [(0, 10), (8, 500)], constant(101))

    # Two empty frames, then odd rows
    beats += frame(8, [(9, 30), (9, 31)], constant(5)) + [end(9), end(10)]
    beats += frame(11, [(10, 30), (10, 31)], constant(6))
    beats += frame(12, [(r, 250) for r in range(1, 40, 2)], constant(7))
    beats += frame(13, [(r, 250) for r in range(0, 40, 2)], constant(8))
    return beats


def case_stress():
    # Each frame is followed by a mark, at which the testbench lets the
    # output drain, so the figure shows the former's own cost per event.
    beats = []

    # Groups ending while others continue
    pixels = [(r, c) for r in range(10, 13) for c in range(50, 56)]
    pixels += [(r, c) for r in range(10, 41) for c in range(300, 303)]
    pixels += [(r, 400 + (r % 5)) for r in range(10, 30)]
    pixels += [(r, c) for r in range(15, 18) for c in range(600, 603)]
    pixels += [(r, c) for r in range(20, 21) for c in range(700, 720)]
    beats += frame(1, pixels, lambda r, c: (r * 13 + c * 3) % 4096) + [MARK]

    # U-shapes, a comb and a W
    pixels = [(r, 100) for r in range(50, 60)] + [(r, 110) for r in range(50, 60)]
    pixels += [(60, c) for c in range(100, 111)]
    pixels += [(r, c) for r in range(100, 111) for c in range(500, 541, 2)] + [(111, c) for c in range(500, 541)]
    pixels += [(200 + k, 300 + k) for k in range(8)] + [(200 + k, 316 - k) for k in range(8)]
    pixels += [(200 + k, 316 + k) for k in range(8)] + [(200 + k, 332 - k) for k in range(8)]
    pixels += [(300, c) for c in range(700, 760, 3)] + [(301, c) for c in range(701, 760, 3)]
    pixels += [(r, 900) for r in range(400, 420)] + [(r, 920) for r in range(405, 420)]
    pixels += [(r, 940) for r in range(410, 420)] + [(420, c) for c in range(900, 941)]
    beats += frame(2, pixels, lambda r, c: (r + c) % 4096) + [MARK]

    # Many row changes, anti-diagonal and diagonal steps
    pixels = [(r, 1023 - r) for r in range(0, 200)] + [(r, r + 10) for r in range(300, 500)]
    pixels += [(r, (r * 37) % 1024) for r in range(600, 1000, 3)]
    beats += frame(3, pixels, lambda r, c: (r * 5 + c) % 4096) + [MARK]

    # Interleaved thin groups
    pixels = [(r, c) for r in range(50) for c in (100, 200, 300, 400)]
    beats += frame(4, pixels, lambda r, c: 1 + r + c) + [MARK]

    # Saturated sums and zero intensity
    pixels = [(r, c) for r in range(1013, 1024) for c in range(100)]
    intensity = lambda r, c: 0 if c >= 600 else 4095
    beats += frame(5, pixels + [(500, 600), (500, 601), (501, 600)], intensity)
    return beats


def case_jump():
    rng = random.Random(3303)
    beats = []
    tracks = [[100, 100], [500, 700]]

    def moving(time):
        pixels = []
        for track in tracks:
            track[0] += rng.randint(-2, 2)
            track[1] += rng.randint(-2, 2)
            pixels += blob(rng, track[0], track[1], 2.5, 0.0)
        return events(time, pixels, random_intensity(rng))

    for time in range(995, 1001):
        beats += moving(time) + [end(time)]

    # Corrupted frame end after frame 1000
    beats.append(end(17384))
    for time in range(1001, 1005):
        beats += moving(time) + [end(time)]

    # Corrupted end of frame 1005, then frame 1006 ends it
    beats += moving(1005) + [end(17389)]
    for time in range(1006, 1009):
        beats += moving(time) + [end(time)]

    # Lost end of frame 1009
    beats += moving(1009)
    for time in range(1010, 1012):
        beats += moving(time) + [end(time)]

    # Confirmed gap of 10 frames closes both flashes
    for time in range(1021, 1023):
        beats += moving(time) + [end(time)]
    return beats


def case_labels():
    beats = []

    # 300 isolated pixels, then joins, bridges and drops
    grid = [(r, c) for r in range(0, 20, 4) for c in range(0, 240, 4)]
    beats += [ev(70, r, c, 1 + (c & 0xFF)) for r, c in grid]
    later = [(17, c) for c in range(0, 240, 4)] + [(18, c) for c in range(0, 21)]
    later += [(18, c) for c in range(25, 240, 8)] + [(25, 5), (26, 6), (30, 900)]
    beats += [ev(70, r, c, 2000) for r, c in sorted(later)] + [end(70)]

    # Small frame, labels start again
    beats += frame(71, [(30, 900), (31, 901), (60, 60)], constant(300))

    # Exactly 256 labels, then one more
    grid = [(r, c) for r in range(0, 64, 4) for c in range(500, 564, 4)]
    beats += frame(72, grid + [(80, 0), (64, 501)], constant(9))
    return beats


def case_full(lanes):
    beats = [cfg(space=0, window=255, timeout=255, duration=1000)]

    # A frame holds at most 256 groups, so frames of single pixels fill
    # the table up to its last 128 slots. The frame after them takes
    # these and has 128 groups left over.
    first = [(r, c) for r in range(0, 64, 4) for c in range(0, 64, 4)]
    beats += frame(1, first, constant(50))
    time = 2
    free = 64 * lanes - len(first)
    while free > 128:
        fill = min(free - 128, 256)
        beats += frame(time, [(100 + 4 * (k // 16), 500 + 4 * (k % 16)) for k in range(fill)], constant(55))
        free -= fill
        time += 1
    second = [(r, c) for r in range(200, 264, 4) for c in range(300, 364, 4)]
    beats += frame(time, second, constant(60))

    # Ten groups join, ten more find the table full
    third = first[:5] + second[-5:] + [(600, c) for c in range(0, 40, 4)]
    beats += frame(time + 1, third, constant(70))

    # Gap past the timeout closes every flash
    beats += frame(400, first[:3] + [(900, 900)], constant(80)) + frame(401, first[:3], constant(90))
    return beats


def case_bist_mid():
    rng = random.Random(4404)
    beats = []
    tracks = [[100, 100], [300, 400], [700, 200], [900, 900]]

    def moving(time):
        pixels = []
        for track in tracks:
            track[0] += rng.randint(-2, 2)
            track[1] += rng.randint(-2, 2)
            pixels += blob(rng, track[0], track[1], 3.0, 0.1)
        return events(time, pixels, random_intensity(rng))

    for time in range(50, 56):
        beats += moving(time) + [end(time)]

    # Directive in the middle of frame 56
    body = moving(56)
    half = len(body) // 2
    beats += body[:half] + [BIST_START] + body[half:] + [end(56)]
    for time in range(57, 60):
        beats += moving(time) + [end(time)]

    # Directive on a held beat between frames
    beats += [end(75), BIST_START]
    for time in range(60, 63):
        beats += moving(time) + [end(time)]
    return beats


def lane_pairings(lanes):
    # Round r pairs lane 0 with lane r and the other lanes among
    # themselves, so that every pair meets once. The first such set of
    # rounds in lexical order is taken.
    rounds = []
    used = set()

    def complete(round_index, free, pairs):
        if free:
            first = free[0]
            for other in free[1:]:
                if (first, other) in used:
                    continue
                rest = [lane for lane in free[1:] if lane != other]
                if complete(round_index, rest, pairs + [(first, other)]):
                    return True
            return False
        rounds.append(pairs)
        used.update(pairs)
        if round_index == lanes - 1:
            return True
        following = round_index + 1
        if complete(following, [lane for lane in range(1, lanes) if lane != following], [(0, following)]):
            return True
        rounds.pop()
        used.difference_update(pairs)
        return False

    assert lanes % 2 == 0 and complete(1, list(range(2, lanes)), [(0, 1)])
    return rounds


def case_ties(lanes):
    # Frame 1 opens flash k at row 1000 - 2k, as groups are matched in
    # decreasing raster order, with a space window of 0 so that none joins
    # another. The flashes of each set share a column, every other flash
    # sits at column 1000, and one group of frame 2 lies within reach of a
    # whole set, so its first frames tie.
    sets = []
    for shift in range(1, lanes):
        base = 2 * lanes * (shift - 1)
        sets += [(base + lane, base + lanes + (lane + shift) % lanes) for lane in range(lanes)]

    # Two lanes of one slot, every pair once
    base = 2 * lanes * (lanes - 1)
    pairings = lane_pairings(lanes)
    for index, pairing in enumerate(pairings):
        sets += [(base + lanes * index + a, base + lanes * index + b) for a, b in pairing]
    count = base + lanes * len(pairings)

    column = {}
    for index, members in enumerate(sets):
        for flash in members:
            column[flash] = 40 + 80 * (index % 12)
    opened = [(1000 - 2 * flash, column.get(flash, 1000)) for flash in range(count)]
    beats = [cfg(space=0)] + frame(1, opened, constant(100)) + [cfg(space=16)]
    joining = []
    for index, members in enumerate(sets):
        rows = [1000 - 2 * flash for flash in members]
        joining.append(((min(rows) + max(rows)) // 2, 40 + 80 * (index % 12) + 1))
    beats += frame(2, joining, constant(100))

    # Older flash against a lower identifier in every other lane. Frame
    # 100 closes the flashes above and opens one flash per identifier,
    # frame 101 keeps all but those given to the younger flashes, and
    # frame 102 reopens these after the others are swept. A frame holds
    # at most 256 groups, so pairs that would pass that start a batch of
    # their own ten frames later.
    def place(flash, young_lane, old_lane):
        while flash % lanes != young_lane:
            flash += 1
        young = flash
        flash += 1
        while flash % lanes != old_lane:
            flash += 1
        return young, flash

    batches = [[]]
    flash = 0
    for young_lane in range(lanes):
        for old_lane in range(lanes):
            if young_lane == old_lane:
                continue
            young, old = place(flash, young_lane, old_lane)
            if old >= LABELS:
                batches.append([])
                young, old = place(0, young_lane, old_lane)
            batches[-1].append((young, old))
            flash = old + 1

    for batch, pairs in enumerate(batches):
        time = 100 + 10 * batch
        count = pairs[-1][1] + 1
        column = {old: 40 + 80 * (index % 12) for index, (young, old) in enumerate(pairs)}
        opened = [(1000 - 2 * flash, column.get(flash, 1000)) for flash in range(count)]
        kept = [opened[flash] for flash in range(count) if flash not in {young for young, old in pairs}]
        beats += [cfg(space=0, timeout=1)] + frame(time, opened, constant(100))
        beats += frame(time + 1, kept, constant(100))
        beats += frame(time + 2, [(1000 - 2 * old, column[old] + 24) for young, old in pairs], constant(100))
        beats += [cfg(space=16)]
        beats += frame(time + 3, [(1000 - 2 * old, column[old] + 12) for young, old in pairs], constant(100))
    return beats


def case_restart_order():
    # Played with the output stalled until every beat is in. Five error
    # records fill the egress, so the restart record stays pending while
    # the records of the later beats are formed. A sixth would stay in the
    # matcher and hold the run in waiting.
    beats = [reserved(0x5A0000 + index) for index in range(5)] + [BIST_START]
    beats += [reserved(0xA50001), cfg(space=20, window=3, timeout=4, duration=900)]
    beats += frame(5, [(10, 10), (10, 11), (300, 300)], constant(500)) + [reserved(0xA50002)]
    return beats


def case_restart_pair():
    # Played by hand with the output stalled behind the answer record. The
    # first restart record is still pending when the frame's group record
    # is formed, so the records of the frame come between the two restart
    # records and the runs do not merge.
    beats = [cfg(space=16, window=2, timeout=3, duration=1000), BIST_START]
    beats += frame(30, [(200, 300)], constant(700)) + [BIST_START]
    return beats


def case_storm():
    # Single-event groups on a grid 80 pixels apart, far beyond the space
    # window. Each frame takes every fourth column, so no group reaches an
    # older flash, and from frame 4 on the sweep closes the 24 flashes of
    # four frames before.
    rng = random.Random(5505)
    beats = []
    sites = [[(60 + 120 * row, 30 + 80 * col) for row in range(8) for col in range(part, 12, 4)]
             for part in range(4)]
    for time in range(24):
        if time == 4:
            beats.append(MARK)
        beats += frame(time, sites[time % 4], random_intensity(rng))
    return beats


def case_walk():
    # One frame whose label walk is long. The first 40 labels are the
    # teeth of a comb that its bar joins to label 0, and the groups below
    # add label chains of their own, so the finalizer reads many parents
    # that are label 0 and many that are not.
    pixels = [(40, 100 + 2 * tooth) for tooth in range(40)] + [(41, c) for c in range(100, 179)]
    pixels += [(r, 300) for r in range(60, 67)] + [(r, 306) for r in range(60, 67)]
    pixels += [(67, c) for c in range(300, 307)]
    pixels += [(200 + k, 500 + k) for k in range(8)] + [(200 + k, 516 - k) for k in range(8)]
    pixels += [(200 + k, 516 + k) for k in range(8)] + [(200 + k, 532 - k) for k in range(8)]
    pixels += [(r, c) for r in range(400, 404) for c in range(700, 716, 3)] + [(404, c) for c in range(700, 716)]
    pixels += [(600, 100), (700, 900)]
    return frame(300, pixels, lambda r, c: 1 + (r * 7 + c * 13) % 4095)


def case_after_reset():
    beats = frame(7, [(10, 10), (10, 11), (11, 10), (500, 500)], constant(1000))
    beats += frame(8, [(10, 11), (11, 11), (501, 502)], constant(2000))
    beats += frame(9, [(11, 11), (502, 503), (502, 504)], constant(3000))
    return beats


def case_powerup():
    # Played with the configuration at its reset values and no
    # configuration beat. Each pair of groups sits on one edge of a
    # reset value: 16 rows apart joins and 17 columns apart opens, a gap
    # of two frames joins and one of three opens, and a flash is closed
    # by the sweep four frames after its last group, not three.
    beats = frame(10, [(100, 100), (100, 400), (100, 700), (600, 100), (600, 700)], constant(900))
    beats += frame(11, [(100, 417), (116, 100)], constant(900))
    beats += frame(12, [(102, 700)], constant(900))
    beats += frame(13, [(602, 100)], constant(900))
    beats += frame(14, [(900, 900)], constant(900))
    beats += frame(15, [], constant(900))
    beats += frame(16, [], constant(900))
    return beats


def case_min_off():
    # Minimums of 0 and 1 drop nothing, single events included
    rng = random.Random(6601)
    beats = []
    tracks = [[100, 100], [400, 700], [800, 300]]
    time = 30
    for minimum, extra in ((0, 0), (1, 0x2A5A << 48), (0, 0x3F << 48)):
        beats.append(cfg(space=4, window=2, timeout=2, duration=1000, extra=extra, minimum=minimum))
        for _ in range(4):
            pixels = []
            for track in tracks:
                track[0] += rng.randint(-1, 1)
                track[1] += rng.randint(-1, 1)
                pixels.append(tuple(track))
            pixels += [(track[0] + 1, track[1] + 1) for track in tracks[1:]]
            pixels += [(600, 40 * rng.randint(1, 20)), (960, 1023)]
            beats += frame(time, pixels, random_intensity(rng))
            time += 1
    return beats


def line(row, col, length):
    return [(row, col + k) for k in range(length)]


def case_min_edge():
    # For each minimum, a group of exactly that size and one of one event
    # fewer, in two frames at the same place. The first opens a flash and
    # then joins it, and the second never opens one.
    beats = []
    time = 50
    for index, minimum in enumerate((2, 3, 5, 17, 62, 63)):
        beats.append(cfg(space=4, window=2, timeout=3, duration=1000, minimum=minimum))
        for _ in range(2):
            pixels = line(100 + 20 * index, 10, minimum) + line(700 + 20 * index, 200, minimum - 1)
            beats += frame(time, pixels, lambda r, c: 1 + (r * 3 + c * 5) % 4095)
            time += 1

    # Zero intensity below the minimum, saturated sums above it
    beats.append(cfg(space=4, window=2, timeout=3, duration=1000, minimum=63))
    saturated = [(r, c) for r in range(1013, 1024) for c in range(100)]
    quiet = line(500, 500, 40)
    intensity = lambda r, c: 0 if r == 500 else 4095
    beats += frame(time, saturated + quiet, intensity)
    beats += frame(time + 1, saturated + quiet, intensity)
    return beats


def case_min_change():
    # Minimum 3 is set between frames 9 and 10, and the last group of
    # frame 9 has one event and passes. Frames 10 and 11 hold a group of
    # one event within reach of an open flash both before and after a
    # group of three, and each is dropped. Minimum 0, set again, lets a
    # single event join at once.
    triple = lambda row, col: [(row, col), (row, col + 1), (row + 1, col)]
    beats = [cfg(space=16, window=2, timeout=3, duration=1000, minimum=0)]
    beats += frame(7, triple(300, 300) + [(100, 100), (700, 700)], constant(200))
    beats += frame(8, triple(300, 300) + [(100, 101), (700, 701)], constant(210))
    beats += frame(9, triple(300, 301) + [(100, 100)], constant(220))
    beats.append(cfg(space=16, window=2, timeout=3, duration=1000, minimum=3))
    beats += frame(10, triple(300, 301) + [(100, 102), (700, 700)], constant(230))
    beats += frame(11, [(100, 100)] + triple(300, 302) + [(700, 701)], constant(240))
    beats.append(cfg(space=16, window=2, timeout=3, duration=1000, minimum=0))
    beats += frame(12, [(100, 101), (300, 302)], constant(250))
    beats.append(cfg(space=16, window=2, timeout=3, duration=1000, minimum=2))
    beats += frame(13, [(100, 101), (700, 700)], constant(260))
    beats.append(cfg(space=16, window=2, timeout=3, duration=1000, minimum=1))
    beats += frame(14, [(100, 101), (700, 700)], constant(270))
    return beats


def case_min_inside():
    # A configuration beat inside a frame is refused and leaves the
    # minimum as it was, in both directions
    beats = [cfg(space=8, window=2, timeout=3, duration=1000, minimum=0)]
    beats += [ev(20, 10, 10, 50), cfg(space=8, minimum=5), ev(20, 40, 40, 60), end(20)]
    beats += frame(21, [(10, 10), (40, 41)], constant(70))
    beats.append(cfg(space=8, window=2, timeout=3, duration=1000, minimum=4))
    beats += events(22, line(10, 10, 3), constant(80))
    beats += [cfg(space=8, minimum=0, extra=0x1555 << 48), cfg(space=8, minimum=1), ev(22, 40, 40, 90)]
    beats += events(22, line(200, 600, 4), constant(90)) + [end(22)]
    beats += frame(23, line(10, 10, 3) + line(200, 600, 4), constant(100))

    # Refused again in a frame whose end is lost, then accepted after a
    # held beat between frames
    beats += [ev(24, 10, 10, 110), cfg(space=8, minimum=0), ev(25, 10, 10, 120), ev(25, 10, 11, 120), end(25)]
    beats += [end(30), cfg(space=8, window=2, timeout=3, duration=1000, minimum=0)]
    beats += frame(26, [(10, 10), (200, 600)], constant(130))
    return beats


def case_min_full(lanes):
    beats = [cfg(space=0, window=255, timeout=255, duration=1000)]

    # Single events fill every slot of the table, 256 groups a frame
    sites = [(4 * (k // 128), 4 * (k % 128)) for k in range(64 * lanes)]
    time = 1
    for start in range(0, len(sites), 256):
        beats += frame(time, sites[start:start + 256], constant(40))
        time += 1

    # With minimum 2, a single event takes neither the table-full flag nor
    # a flash, a pair far away finds the table full, and a pair weighted
    # onto an open flash still joins it
    beats.append(cfg(space=0, window=255, timeout=255, duration=1000, minimum=2))
    heavy = lambda r, c: 1 if r % 4 == 1 else 4095
    beats += frame(time, [(0, 0), (600, 600), (600, 601), (4, 8), (5, 8), (700, 0), (800, 5), (800, 7)], heavy)

    # Minimum 0 again: the dropped groups left the table full
    beats.append(cfg(space=0, window=255, timeout=255, duration=1000, minimum=0))
    beats += frame(time + 1, [(900, 900), (4, 8)], constant(60))
    return beats


def storm_noise(minimum):
    # Frames of single-event noise around a few two-event flashes. The
    # noise alone would hold more flashes than either table has slots,
    # since each of them stays open for nine frames.
    rng = random.Random(7701)
    beats = [cfg(space=2, window=2, timeout=8, duration=1000, minimum=minimum)]
    tracks = [[700 + 40 * k, 100 + 150 * k] for k in range(6)]
    grid = [(4 * r, 4 * c) for r in range(150) for c in range(256)]
    for time in range(10):
        pixels = rng.sample(grid, 100)
        for track in tracks:
            track[0] += rng.randint(-1, 1)
            track[1] += rng.randint(-1, 1)
            pixels += [tuple(track), (track[0], track[1] + 1)]
        beats += frame(time, pixels, random_intensity(rng))

    # Gap past the timeout, so the sweep closes what is left
    beats += frame(40, [(1020, 1020)], constant(1))
    return beats


def case_storm_min0():
    return storm_noise(0)


def case_storm_min2():
    return storm_noise(2)


def cases(lanes):
    return [
        ("workload",       case_workload),
        ("random_1",       case_random_1),
        ("random_2",       case_random_2),
        ("errors",         case_errors),
        ("rows",           case_rows),
        ("stress",         case_stress),
        ("jump",           case_jump),
        ("labels",         case_labels),
        ("full",           lambda: case_full(lanes)),
        ("bist_mid",       case_bist_mid),
        ("after_reset",    case_after_reset),
        ("powerup",        case_powerup),
        ("ties",           lambda: case_ties(lanes)),
        ("restart_order",  case_restart_order),
        ("restart_pair",   case_restart_pair),
        ("storm",          case_storm),
        ("walk",           case_walk),
        ("min_off",        case_min_off),
        ("min_edge",       case_min_edge),
        ("min_change",     case_min_change),
        ("min_inside",     case_min_inside),
        ("min_full",       lambda: case_min_full(lanes)),
        ("storm_min0",     case_storm_min0),
        ("storm_min2",     case_storm_min2),
    ]


# The full and ties cases depend on the lane count, so each built
# configuration has a set of its own
CASE_SETS = [
    (6, ""),
    (8, "lanes8"),
]


# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

def write(path, name, lines):
    with open(path, "w") as handle:
        handle.write(f"// {name}\n")
        handle.write("// Generated by model/gen_cases.py, do not edit\n")
        handle.write(f"{len(lines):016x}\n")
        for line in lines:
            handle.write(line + "\n")


def summary(name, beats, output):
    directives = sum(1 for beat in beats if beat in (BIST_START, MARK))
    event_count = sum(1 for beat in beats if beat not in (BIST_START, MARK) and beat >> 62 == 0)
    types = [data >> 60 for data, last in output if last == 0 or data >> 60 in (3, 4, 5)]
    groups = types.count(1)
    flashes = types.count(2)
    errors = types.count(4)
    runs = sum(1 for beat in beats if beat == BIST_START)
    cycles = 2 * event_count + 70 * groups + len(output) + 10300 * runs
    return (f"{name:14s} in {len(beats):6d} ({directives} directives) out {len(output):6d}"
            f" events {event_count:6d} groups {groups:4d} flashes {flashes:4d} errors {errors:3d}"
            f" estimate {cycles:6d} cycles")


def check_table_filled(name, output, lanes):
    identifiers = set()
    unmatched = 0
    for (data, last), (second, _) in zip(output, output[1:]):
        if last == 0 and data >> 60 == 1:
            if (data >> 56) & 1:
                unmatched += 1
            else:
                identifiers.add((second >> 48) & 0x3FF)
    if len(identifiers) != 64 * lanes or unmatched == 0:
        sys.exit(f"{name}: {len(identifiers)} flashes and {unmatched} unmatched groups, "
                 f"the table of {lanes} lanes is not filled")


# Whether each filter case must hold dropped (F) and unmatched (U) group records
FILTER_SHAPES = {
    "min_off":    (False, False),
    "min_edge":   (True,  False),
    "min_change": (True,  False),
    "min_inside": (True,  False),
    "min_full":   (True,  True),
    "storm_min0": (False, True),
    "storm_min2": (True,  False),
}


def check_filter_shape(name, output):
    dropped = unmatched = 0
    for data, last in output:
        if last == 0 and data >> 60 == 1:
            dropped += (data >> 55) & 1
            unmatched += (data >> 56) & 1
    if (dropped > 0, unmatched > 0) != FILTER_SHAPES[name]:
        sys.exit(f"{name}: {dropped} dropped and {unmatched} unmatched groups, not the shape of the case")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    outdir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(here, "..", "tests", "cases", "eco1")
    for lanes, folder in CASE_SETS:
        path = os.path.join(outdir, folder)
        os.makedirs(path, exist_ok=True)
        print(f"{lanes} lanes")
        for name, build in cases(lanes):
            beats = build()
            output = run(beats, lanes=lanes)
            if name == "full":
                check_table_filled(name, output, lanes)
            if name in FILTER_SHAPES:
                check_filter_shape(name, output)
            write(os.path.join(path, f"{name}.in.hex"), f"{name}.in.hex", [f"{beat:016x}" for beat in beats])
            write(os.path.join(path, f"{name}.out.hex"), f"{name}.out.hex",
                  [f"{last:x}{data:016x}" for data, last in output])
            print(summary(name, beats, output))


if __name__ == "__main__":
    main()
