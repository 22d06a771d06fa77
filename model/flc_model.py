# ------------------------------------------------------------------
# flc_model.py    Bit-exact reference model of the clusterer
# ------------------------------------------------------------------
"""Reference model of the clusterer: run(beats, lanes=6, fails=0) returns [(data, last), ...].
BIST_START and MARK are bench directives that never reach the device."""

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

BIST_START = 0xFFFFFFFFFFFFFF01
MARK       = 0xFFFFFFFFFFFFFF02

KIND_EVENT    = 0
KIND_END      = 1
KIND_CONFIG   = 2
KIND_RESERVED = 3

ERR_ORDER  = 1
ERR_LATE   = 2
ERR_JUMP   = 3
ERR_CONFIG = 4
ERR_KIND   = 5
ERR_LOST   = 6
ERR_LABELS = 7

REASON_TIMEOUT  = 1
REASON_DURATION = 2
REASON_TEST     = 3

SLOTS      = 64
LABELS     = 256
SUM_MAX    = 0xFFFFFFFF
CENTRE_MAX = 16368
NO_FLASH   = 1023
MASK16     = 0xFFFF
MASK48     = (1 << 48) - 1


# ------------------------------------------------------------------
# Beat fields
# ------------------------------------------------------------------

def kind(beat):
    return (beat >> 62) & 3


def frame_time(beat):
    return (beat >> 32) & MASK16


def ahead(t, u):
    return 1 <= ((t - u) & MASK16) < 0x8000


# ------------------------------------------------------------------
# Record encoders
# ------------------------------------------------------------------

def group_record(flags, time, count, flash, first, row, col):
    saturated, zero, opened, full, filtered = flags
    beat0 = (1 << 60) | (saturated << 59) | (zero << 58) | (opened << 57) | (full << 56) | (filtered << 55)
    beat0 |= (time << 32) | count
    beat1 = (flash << 48) | (first << 32) | (row << 14) | col
    return [(beat0, 0), (beat1, 1)]


def flash_record(reason, count, first, last, flash, row, col):
    beat0 = (2 << 60) | (reason << 58) | (min(count, 255) << 48)
    beat0 |= (first << 32) | (last << 16) | flash
    beat1 = (row << 12) | col
    return [(beat0, 0), (beat1, 1)]


def answer_record(config):
    return [((3 << 60) | config.encode(), 1)]


def error_record(code, beat):
    return [((4 << 60) | (code << 56) | (kind(beat) << 48) | (beat & MASK48), 1)]


def restart_record(fails):
    failed = 1 if fails else 0
    return [((5 << 60) | (failed << 15) | (fails & 0x7FFF), 1)]


# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

class Config:
    def __init__(self, space=16, window=2, timeout=3, duration=1000, minimum=0):
        self.space    = space
        self.window   = window
        self.timeout  = timeout
        self.duration = duration
        self.minimum  = minimum

    @classmethod
    def decode(cls, beat):
        return cls(space=beat & 0x3FF,
                   window=(beat >> 16) & 0xFF,
                   timeout=(beat >> 24) & 0xFF,
                   duration=(beat >> 32) & MASK16,
                   minimum=(beat >> 10) & 0x3F)

    def encode(self):
        return ((self.duration << 32) | (self.timeout << 24) | (self.window << 16) | (self.minimum << 10)
                | self.space)


# ------------------------------------------------------------------
# Flash table
# ------------------------------------------------------------------

class Flash:
    def __init__(self, first, row, col):
        self.first = first
        self.last  = first
        self.row   = row
        self.col   = col
        self.count = 1


class FlashTable:
    def __init__(self, lanes):
        self.size    = SLOTS * lanes
        self.flashes = {}

    def close(self, flash_id, reason):
        flash = self.flashes.pop(flash_id)
        return flash_record(reason, flash.count, flash.first, flash.last, flash_id, flash.row, flash.col)

    # A flash that has lasted 2^16 frames or more shows an age below the
    # advance since the previous frame end, as every flash is swept at
    # every frame end and frames advance by at most 2^15.
    def sweep(self, frame, previous, config):
        records = []
        advance = 0 if previous is None else (frame - previous) & MASK16
        for flash_id in sorted(self.flashes):
            flash = self.flashes[flash_id]
            age = (frame - flash.first) & MASK16
            if ((frame - flash.last) & MASK16) > config.timeout:
                records += self.close(flash_id, REASON_TIMEOUT)
            elif age >= config.duration or age < advance:
                records += self.close(flash_id, REASON_DURATION)
        return records

    def close_all(self):
        records = []
        for flash_id in sorted(self.flashes):
            records += self.close(flash_id, REASON_TEST)
        return records

    def match(self, frame, row, col, config):
        # Returns (flash id, first frame, opened, full)
        reach = 4 * config.space
        best = None
        best_age = -1
        for flash_id in sorted(self.flashes):
            flash = self.flashes[flash_id]
            if ((frame - flash.last) & MASK16) > config.window:
                continue
            if abs(row - flash.row) > reach or abs(col - flash.col) > reach:
                continue
            age = (frame - flash.first) & MASK16
            if age > best_age:
                best = flash_id
                best_age = age
        if best is not None:
            flash = self.flashes[best]
            flash.last  = frame
            flash.row   = row
            flash.col   = col
            flash.count = min(flash.count + 1, 255)
            return best, flash.first, 0, 0
        for flash_id in range(self.size):
            if flash_id not in self.flashes:
                self.flashes[flash_id] = Flash(frame, row, col)
                return flash_id, frame, 1, 0
        return NO_FLASH, 0, 0, 1


# ------------------------------------------------------------------
# Labeller for one frame
# ------------------------------------------------------------------

class Frame:
    def __init__(self, time):
        self.time     = time
        self.previous = None
        self.label_of = {}
        self.parent   = []
        self.events   = []

    def find(self, label):
        while self.parent[label] != label:
            label = self.parent[label]
        return label

    def add(self, row, col, intensity):
        # Returns an error code or 0
        if self.previous is not None and (row, col) <= self.previous:
            return ERR_ORDER
        self.previous = (row, col)

        neighbours = [(row - 1, col - 1), (row - 1, col), (row - 1, col + 1), (row, col - 1)]
        labels = [self.label_of[pos] for pos in neighbours if pos in self.label_of]
        if not labels:
            if len(self.parent) == LABELS:
                return ERR_LABELS
            label = len(self.parent)
            self.parent.append(label)
        else:
            roots = {self.find(label) for label in labels}
            label = min(roots)
            for root in roots:
                self.parent[root] = label
        self.label_of[(row, col)] = label
        self.events.append((row, col, intensity, label))
        return 0

    def groups(self):
        # Sums per root, in decreasing root order
        sums = {}
        for row, col, intensity, label in self.events:
            root = self.find(label)
            total = sums.setdefault(root, [0, 0, 0, 0])
            total[0] += 1
            total[1] += intensity
            total[2] += intensity * row
            total[3] += intensity * col
        return [sums[root] for root in sorted(sums, reverse=True)]


# A mean of rows or columns, so never above 16 * 1023, saturated or not
def centroid(weighted, intensity):
    value = (16 * weighted) // intensity
    assert value <= CENTRE_MAX
    return value


# ------------------------------------------------------------------
# Block
# ------------------------------------------------------------------

class Model:
    def __init__(self, lanes=6, fails=0):
        self.config      = Config()
        self.table       = FlashTable(lanes)
        self.fails       = fails
        self.closed      = None
        self.frame       = None
        self.held        = None
        self.bist_wanted = False
        self.output      = []

    # Input
    def push(self, beat):
        if beat == BIST_START:
            self.bist_wanted = True
        elif beat == MARK:
            pass
        elif self.held is not None:
            held = self.held
            self.held = None
            if kind(beat) in (KIND_EVENT, KIND_END) and frame_time(beat) == frame_time(held):
                if self.frame is not None:
                    self.output += error_record(ERR_LOST, (KIND_END << 62) | (self.frame.time << 32))
                    self.close_frame()
                self.accept(held)
            else:
                self.output += error_record(ERR_JUMP, held)
            self.take(beat)
        else:
            self.take(beat)

        if self.bist_wanted and self.frame is None and self.held is None:
            self.bist()

    def take(self, beat):
        beat_kind = kind(beat)
        if beat_kind == KIND_RESERVED:
            self.output += error_record(ERR_KIND, beat)
            return
        if beat_kind == KIND_CONFIG:
            if self.frame is not None:
                self.output += error_record(ERR_CONFIG, beat)
            else:
                self.config = Config.decode(beat)
                self.output += answer_record(self.config)
            return

        time = frame_time(beat)
        if self.frame is None:
            if self.closed is None or time == ((self.closed + 1) & MASK16):
                self.accept(beat)
            elif ahead(time, (self.closed + 1) & MASK16):
                self.held = beat
            else:
                self.output += error_record(ERR_LATE, beat)
        elif time == self.frame.time:
            if beat_kind == KIND_END:
                self.close_frame()
            else:
                self.add_event(beat)
        elif ahead(time, self.frame.time):
            self.held = beat
        else:
            self.output += error_record(ERR_LATE, beat)

    def accept(self, beat):
        # Between frames: an event opens its frame, a frame end closes it empty
        self.frame = Frame(frame_time(beat))
        if kind(beat) == KIND_END:
            self.close_frame()
        else:
            self.add_event(beat)

    def add_event(self, beat):
        row = (beat >> 22) & 0x3FF
        col = (beat >> 12) & 0x3FF
        code = self.frame.add(row, col, beat & 0xFFF)
        if code:
            self.output += error_record(code, beat)

    # Frame end
    def close_frame(self):
        frame = self.frame
        time = frame.time
        previous = self.closed
        self.frame = None
        self.closed = time

        self.output += self.table.sweep(time, previous, self.config)

        for count, intensity, weighted_row, weighted_col in frame.groups():
            saturated = int(max(count, intensity, weighted_row, weighted_col) > SUM_MAX)
            count = min(count, SUM_MAX)
            intensity = min(intensity, SUM_MAX)
            weighted_row = min(weighted_row, SUM_MAX)
            weighted_col = min(weighted_col, SUM_MAX)
            if intensity == 0:
                zero, row, col = 1, 0, 0
            else:
                zero = 0
                row = centroid(weighted_row, intensity)
                col = centroid(weighted_col, intensity)
            # Below the minimum size, table untouched
            if count < self.config.minimum:
                flash_id, first, opened, full, filtered = NO_FLASH, 0, 0, 0, 1
            else:
                flash_id, first, opened, full = self.table.match(time, row >> 2, col >> 2, self.config)
                filtered = 0
            flags = (saturated, zero, opened, full, filtered)
            self.output += group_record(flags, time, count, flash_id, first, row, col)

    # BIST run
    def bist(self):
        self.bist_wanted = False
        self.output += self.table.close_all()
        self.output += restart_record(self.fails)


def run(beats, lanes=6, fails=0):
    model = Model(lanes=lanes, fails=fails)
    for beat in beats:
        model.push(beat)
    return model.output
