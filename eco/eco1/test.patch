diff -ruN a/model/flc_model.py b/model/flc_model.py
--- a/model/flc_model.py
+++ b/model/flc_model.py
@@ -58,8 +58,8 @@
 # ------------------------------------------------------------------
 
 def group_record(flags, time, count, flash, first, row, col):
-    saturated, zero, opened, full = flags
-    beat0 = (1 << 60) | (saturated << 59) | (zero << 58) | (opened << 57) | (full << 56)
+    saturated, zero, opened, full, filtered = flags
+    beat0 = (1 << 60) | (saturated << 59) | (zero << 58) | (opened << 57) | (full << 56) | (filtered << 55)
     beat0 |= (time << 32) | count
     beat1 = (flash << 48) | (first << 32) | (row << 14) | col
     return [(beat0, 0), (beat1, 1)]
@@ -90,21 +90,24 @@
 # ------------------------------------------------------------------
 
 class Config:
-    def __init__(self, space=16, window=2, timeout=3, duration=1000):
+    def __init__(self, space=16, window=2, timeout=3, duration=1000, minimum=0):
         self.space    = space
         self.window   = window
         self.timeout  = timeout
         self.duration = duration
+        self.minimum  = minimum
 
     @classmethod
     def decode(cls, beat):
         return cls(space=beat & 0x3FF,
                    window=(beat >> 16) & 0xFF,
                    timeout=(beat >> 24) & 0xFF,
-                   duration=(beat >> 32) & MASK16)
+                   duration=(beat >> 32) & MASK16,
+                   minimum=(beat >> 10) & 0x3F)
 
     def encode(self):
-        return (self.duration << 32) | (self.timeout << 24) | (self.window << 16) | self.space
+        return ((self.duration << 32) | (self.timeout << 24) | (self.window << 16) | (self.minimum << 10)
+                | self.space)
 
 
 # ------------------------------------------------------------------
@@ -338,8 +341,13 @@
                 zero = 0
                 row = centroid(weighted_row, intensity)
                 col = centroid(weighted_col, intensity)
-            flash_id, first, opened, full = self.table.match(time, row >> 2, col >> 2, self.config)
-            flags = (saturated, zero, opened, full)
+            # Below the minimum size, table untouched
+            if count < self.config.minimum:
+                flash_id, first, opened, full, filtered = NO_FLASH, 0, 0, 0, 1
+            else:
+                flash_id, first, opened, full = self.table.match(time, row >> 2, col >> 2, self.config)
+                filtered = 0
+            flags = (saturated, zero, opened, full, filtered)
             self.output += group_record(flags, time, count, flash_id, first, row, col)
 
     # BIST run
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,7 +1,7 @@
 # ------------------------------------------------------------------
 # gen_cases.py    Writes the stream test cases from fixed seeds
 # ------------------------------------------------------------------
-"""Run as python3 model/gen_cases.py [OUTDIR]; OUTDIR defaults to tests/cases.
+"""Run as python3 model/gen_cases.py [OUTDIR]; OUTDIR defaults to tests/cases/eco1.
 Each case gives NAME.in.hex (beats and directives) and NAME.out.hex (tlast digit and data),
 for six lanes in OUTDIR and for eight lanes in OUTDIR/lanes8."""
 
@@ -24,8 +24,8 @@
     return (1 << 62) | ((time & 0xFFFF) << 32) | low
 
 
-def cfg(space=16, window=2, timeout=3, duration=1000, extra=0):
-    return (2 << 62) | extra | (duration << 32) | (timeout << 24) | (window << 16) | space
+def cfg(space=16, window=2, timeout=3, duration=1000, extra=0, minimum=0):
+    return (2 << 62) | extra | (duration << 32) | (timeout << 24) | (window << 16) | (minimum << 10) | space
 
 
 def reserved(low=0):
@@ -598,6 +598,149 @@
     return beats
 
 
+def case_min_off():
+    # Minimums of 0 and 1 drop nothing, single events included
+    rng = random.Random(6601)
+    beats = []
+    tracks = [[100, 100], [400, 700], [800, 300]]
+    time = 30
+    for minimum, extra in ((0, 0), (1, 0x2A5A << 48), (0, 0x3F << 48)):
+        beats.append(cfg(space=4, window=2, timeout=2, duration=1000, extra=extra, minimum=minimum))
+        for _ in range(4):
+            pixels = []
+            for track in tracks:
+                track[0] += rng.randint(-1, 1)
+                track[1] += rng.randint(-1, 1)
+                pixels.append(tuple(track))
+            pixels += [(track[0] + 1, track[1] + 1) for track in tracks[1:]]
+            pixels += [(600, 40 * rng.randint(1, 20)), (960, 1023)]
+            beats += frame(time, pixels, random_intensity(rng))
+            time += 1
+    return beats
+
+
+def line(row, col, length):
+    return [(row, col + k) for k in range(length)]
+
+
+def case_min_edge():
+    # For each minimum, a group of exactly that size and one of one event
+    # fewer, in two frames at the same place. The first opens a flash and
+    # then joins it, and the second never opens one.
+    beats = []
+    time = 50
+    for index, minimum in enumerate((2, 3, 5, 17, 62, 63)):
+        beats.append(cfg(space=4, window=2, timeout=3, duration=1000, minimum=minimum))
+        for _ in range(2):
+            pixels = line(100 + 20 * index, 10, minimum) + line(700 + 20 * index, 200, minimum - 1)
+            beats += frame(time, pixels, lambda r, c: 1 + (r * 3 + c * 5) % 4095)
+            time += 1
+
+    # Zero intensity below the minimum, saturated sums above it
+    beats.append(cfg(space=4, window=2, timeout=3, duration=1000, minimum=63))
+    saturated = [(r, c) for r in range(1013, 1024) for c in range(100)]
+    quiet = line(500, 500, 40)
+    intensity = lambda r, c: 0 if r == 500 else 4095
+    beats += frame(time, saturated + quiet, intensity)
+    beats += frame(time + 1, saturated + quiet, intensity)
+    return beats
+
+
+def case_min_change():
+    # Minimum 3 is set between frames 9 and 10, and the last group of
+    # frame 9 has one event and passes. Frames 10 and 11 hold a group of
+    # one event within reach of an open flash both before and after a
+    # group of three, and each is dropped. Minimum 0, set again, lets a
+    # single event join at once.
+    triple = lambda row, col: [(row, col), (row, col + 1), (row + 1, col)]
+    beats = [cfg(space=16, window=2, timeout=3, duration=1000, minimum=0)]
+    beats += frame(7, triple(300, 300) + [(100, 100), (700, 700)], constant(200))
+    beats += frame(8, triple(300, 300) + [(100, 101), (700, 701)], constant(210))
+    beats += frame(9, triple(300, 301) + [(100, 100)], constant(220))
+    beats.append(cfg(space=16, window=2, timeout=3, duration=1000, minimum=3))
+    beats += frame(10, triple(300, 301) + [(100, 102), (700, 700)], constant(230))
+    beats += frame(11, [(100, 100)] + triple(300, 302) + [(700, 701)], constant(240))
+    beats.append(cfg(space=16, window=2, timeout=3, duration=1000, minimum=0))
+    beats += frame(12, [(100, 101), (300, 302)], constant(250))
+    beats.append(cfg(space=16, window=2, timeout=3, duration=1000, minimum=2))
+    beats += frame(13, [(100, 101), (700, 700)], constant(260))
+    beats.append(cfg(space=16, window=2, timeout=3, duration=1000, minimum=1))
+    beats += frame(14, [(100, 101), (700, 700)], constant(270))
+    return beats
+
+
+def case_min_inside():
+    # A configuration beat inside a frame is refused and leaves the
+    # minimum as it was, in both directions
+    beats = [cfg(space=8, window=2, timeout=3, duration=1000, minimum=0)]
+    beats += [ev(20, 10, 10, 50), cfg(space=8, minimum=5), ev(20, 40, 40, 60), end(20)]
+    beats += frame(21, [(10, 10), (40, 41)], constant(70))
+    beats.append(cfg(space=8, window=2, timeout=3, duration=1000, minimum=4))
+    beats += events(22, line(10, 10, 3), constant(80))
+    beats += [cfg(space=8, minimum=0, extra=0x1555 << 48), cfg(space=8, minimum=1), ev(22, 40, 40, 90)]
+    beats += events(22, line(200, 600, 4), constant(90)) + [end(22)]
+    beats += frame(23, line(10, 10, 3) + line(200, 600, 4), constant(100))
+
+    # Refused again in a frame whose end is lost, then accepted after a
+    # held beat between frames
+    beats += [ev(24, 10, 10, 110), cfg(space=8, minimum=0), ev(25, 10, 10, 120), ev(25, 10, 11, 120), end(25)]
+    beats += [end(30), cfg(space=8, window=2, timeout=3, duration=1000, minimum=0)]
+    beats += frame(26, [(10, 10), (200, 600)], constant(130))
+    return beats
+
+
+def case_min_full(lanes):
+    beats = [cfg(space=0, window=255, timeout=255, duration=1000)]
+
+    # Single events fill every slot of the table, 256 groups a frame
+    sites = [(4 * (k // 128), 4 * (k % 128)) for k in range(64 * lanes)]
+    time = 1
+    for start in range(0, len(sites), 256):
+        beats += frame(time, sites[start:start + 256], constant(40))
+        time += 1
+
+    # With minimum 2, a single event takes neither the table-full flag nor
+    # a flash, a pair far away finds the table full, and a pair weighted
+    # onto an open flash still joins it
+    beats.append(cfg(space=0, window=255, timeout=255, duration=1000, minimum=2))
+    heavy = lambda r, c: 1 if r % 4 == 1 else 4095
+    beats += frame(time, [(0, 0), (600, 600), (600, 601), (4, 8), (5, 8), (700, 0), (800, 5), (800, 7)], heavy)
+
+    # Minimum 0 again: the dropped groups left the table full
+    beats.append(cfg(space=0, window=255, timeout=255, duration=1000, minimum=0))
+    beats += frame(time + 1, [(900, 900), (4, 8)], constant(60))
+    return beats
+
+
+def storm_noise(minimum):
+    # Frames of single-event noise around a few two-event flashes. The
+    # noise alone would hold more flashes than either table has slots,
+    # since each of them stays open for nine frames.
+    rng = random.Random(7701)
+    beats = [cfg(space=2, window=2, timeout=8, duration=1000, minimum=minimum)]
+    tracks = [[700 + 40 * k, 100 + 150 * k] for k in range(6)]
+    grid = [(4 * r, 4 * c) for r in range(150) for c in range(256)]
+    for time in range(10):
+        pixels = rng.sample(grid, 100)
+        for track in tracks:
+            track[0] += rng.randint(-1, 1)
+            track[1] += rng.randint(-1, 1)
+            pixels += [tuple(track), (track[0], track[1] + 1)]
+        beats += frame(time, pixels, random_intensity(rng))
+
+    # Gap past the timeout, so the sweep closes what is left
+    beats += frame(40, [(1020, 1020)], constant(1))
+    return beats
+
+
+def case_storm_min0():
+    return storm_noise(0)
+
+
+def case_storm_min2():
+    return storm_noise(2)
+
+
 def cases(lanes):
     return [
         ("workload",       case_workload),
@@ -617,6 +760,13 @@
         ("restart_pair",   case_restart_pair),
         ("storm",          case_storm),
         ("walk",           case_walk),
+        ("min_off",        case_min_off),
+        ("min_edge",       case_min_edge),
+        ("min_change",     case_min_change),
+        ("min_inside",     case_min_inside),
+        ("min_full",       lambda: case_min_full(lanes)),
+        ("storm_min0",     case_storm_min0),
+        ("storm_min2",     case_storm_min2),
     ]
 
 
@@ -669,9 +819,31 @@
                  f"the table of {lanes} lanes is not filled")
 
 
+# Whether each filter case must hold dropped (F) and unmatched (U) group records
+FILTER_SHAPES = {
+    "min_off":    (False, False),
+    "min_edge":   (True,  False),
+    "min_change": (True,  False),
+    "min_inside": (True,  False),
+    "min_full":   (True,  True),
+    "storm_min0": (False, True),
+    "storm_min2": (True,  False),
+}
+
+
+def check_filter_shape(name, output):
+    dropped = unmatched = 0
+    for data, last in output:
+        if last == 0 and data >> 60 == 1:
+            dropped += (data >> 55) & 1
+            unmatched += (data >> 56) & 1
+    if (dropped > 0, unmatched > 0) != FILTER_SHAPES[name]:
+        sys.exit(f"{name}: {dropped} dropped and {unmatched} unmatched groups, not the shape of the case")
+
+
 def main():
     here = os.path.dirname(os.path.abspath(__file__))
-    outdir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(here, "..", "tests", "cases")
+    outdir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(here, "..", "tests", "cases", "eco1")
     for lanes, folder in CASE_SETS:
         path = os.path.join(outdir, folder)
         os.makedirs(path, exist_ok=True)
@@ -681,6 +853,8 @@
             output = run(beats, lanes=lanes)
             if name == "full":
                 check_table_filled(name, output, lanes)
+            if name in FILTER_SHAPES:
+                check_filter_shape(name, output)
             write(os.path.join(path, f"{name}.in.hex"), f"{name}.in.hex", [f"{beat:016x}" for beat in beats])
             write(os.path.join(path, f"{name}.out.hex"), f"{name}.out.hex",
                   [f"{last:x}{data:016x}" for data, last in output])
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -19,8 +19,8 @@
     return (1 << 62) | (time << 32) | low
 
 
-def cfg(space=16, window=2, timeout=3, duration=1000, extra=0):
-    return (2 << 62) | extra | (duration << 32) | (timeout << 24) | (window << 16) | space
+def cfg(space=16, window=2, timeout=3, duration=1000, extra=0, minimum=0):
+    return (2 << 62) | extra | (duration << 32) | (timeout << 24) | (window << 16) | (minimum << 10) | space
 
 
 def reserved(low=0):
@@ -31,8 +31,8 @@
 # Expected records
 # ------------------------------------------------------------------
 
-def group(time, count, flash, first, row, col, s=0, z=0, o=0, u=0):
-    beat0 = (1 << 60) | (s << 59) | (z << 58) | (o << 57) | (u << 56) | (time << 32) | count
+def group(time, count, flash, first, row, col, s=0, z=0, o=0, u=0, f=0):
+    beat0 = (1 << 60) | (s << 59) | (z << 58) | (o << 57) | (u << 56) | (f << 55) | (time << 32) | count
     beat1 = (flash << 48) | (first << 32) | (row << 14) | col
     return [(beat0, 0), (beat1, 1)]
 
@@ -46,8 +46,8 @@
     return [((4 << 60) | (code << 56) | ((beat >> 62) << 48) | (beat & ((1 << 48) - 1)), 1)]
 
 
-def answer(space=16, window=2, timeout=3, duration=1000):
-    return [((3 << 60) | (duration << 32) | (timeout << 24) | (window << 16) | space, 1)]
+def answer(space=16, window=2, timeout=3, duration=1000, minimum=0):
+    return [((3 << 60) | (duration << 32) | (timeout << 24) | (window << 16) | (minimum << 10) | space, 1)]
 
 
 def restart(fails=0):
@@ -58,6 +58,10 @@
     return group(time, 1, flash_id, first, 16 * row, 16 * col, o=o)
 
 
+def dropped(time, count, row, col, s=0, z=0):
+    return group(time, count, 1023, 0, row, col, s=s, z=z, f=1)
+
+
 # ------------------------------------------------------------------
 # Ingress and errors
 # ------------------------------------------------------------------
@@ -118,8 +122,8 @@
     def test_config_between_and_inside(self):
         beats = [cfg(space=5, window=1, timeout=2, duration=7, extra=(0x3FFF << 48) | (0x3F << 10)),
                  ev(1, 0, 0), cfg(space=9), end(1)]
-        expected = answer(space=5, window=1, timeout=2, duration=7)
-        expected += error(4, beats[2]) + single(1, 0, 0, 0, 1, o=1)
+        expected = answer(space=5, window=1, timeout=2, duration=7, minimum=63)
+        expected += error(4, beats[2]) + dropped(1, 1, 0, 0)
         self.assertEqual(run(beats), expected)
 
     def test_config_takes_effect_next_frame(self):
@@ -291,6 +295,98 @@
 
 
 # ------------------------------------------------------------------
+# Minimum group size
+# ------------------------------------------------------------------
+
+class MinimumSize(unittest.TestCase):
+
+    def test_answer_echo(self):
+        beats = [cfg(space=7, minimum=0x2A, extra=0x3FFF << 48)]
+        self.assertEqual(run(beats), answer(space=7, minimum=0x2A))
+
+    def test_zero_and_one_filter_nothing(self):
+        frames = []
+        for time in (1, 2, 3):
+            frames += [ev(time, 5, 5), ev(time, 40, 40), ev(time, 40, 41), end(time)]
+        plain = run([cfg()] + frames)
+        for minimum in (0, 1):
+            output = run([cfg(minimum=minimum)] + frames)
+            self.assertEqual(output[0], answer(minimum=minimum)[0])
+            self.assertEqual(output[1:], plain[1:])
+            self.assertFalse(any(last == 0 and (data >> 55) & 1 for data, last in output))
+
+    def test_edge(self):
+        # Three events reach a minimum of 3, two do not
+        beats = [cfg(minimum=3), ev(4, 10, 10), ev(4, 10, 11), ev(4, 10, 12),
+                 ev(4, 300, 300), ev(4, 300, 301), end(4)]
+        expected = answer(minimum=3) + dropped(4, 2, 4800, 4808) + group(4, 3, 0, 4, 160, 176, o=1)
+        self.assertEqual(run(beats), expected)
+
+    def test_largest_minimum(self):
+        beats = [cfg(minimum=63)]
+        beats += [ev(2, 100, c) for c in range(63)] + [ev(2, 500, c) for c in range(62)] + [end(2)]
+        # Columns 0 to 62 give 16 * 31, columns 0 to 61 give 16 * 30.5
+        expected = answer(minimum=63) + dropped(2, 62, 8000, 488) + group(2, 63, 0, 2, 1600, 496, o=1)
+        self.assertEqual(run(beats), expected)
+
+    def test_filtered_group_joins_nothing(self):
+        # The group of frame 2 lies on the open flash, yet neither joins
+        # nor moves its last frame, so the sweep closes it at frame 5
+        beats = [ev(1, 8, 8), ev(1, 8, 9), end(1), cfg(minimum=2), ev(2, 8, 8), end(2)]
+        beats += [end(3), end(4), end(5)]
+        expected = group(1, 2, 0, 1, 128, 136, o=1) + answer(minimum=2) + dropped(2, 1, 128, 128)
+        expected += flash(1, 1, 1, 1, 0, 32, 34)
+        self.assertEqual(run(beats), expected)
+
+    def test_eligible_per_group(self):
+        # Minimum 3 set between frames 9 and 10: the last group of frame 9
+        # passes, and in frame 10 the group of one event is dropped both
+        # before and after a group that passes
+        beats = [ev(9, 100, 100), ev(9, 300, 300), ev(9, 300, 301), ev(9, 301, 300), end(9), cfg(minimum=3)]
+        beats += [ev(10, 100, 101), ev(10, 300, 300), ev(10, 300, 301), ev(10, 301, 300), ev(10, 600, 5), end(10)]
+        expected = group(9, 3, 0, 9, 4805, 4805, o=1) + single(9, 100, 100, 1, 9, o=1) + answer(minimum=3)
+        expected += dropped(10, 1, 9600, 80) + group(10, 3, 0, 9, 4805, 4805) + dropped(10, 1, 1600, 1616)
+        self.assertEqual(run(beats), expected)
+
+    def test_inside_frame_rejected(self):
+        beats = [cfg(minimum=2), ev(3, 0, 0), cfg(minimum=0), ev(3, 9, 9), end(3), ev(4, 9, 9), ev(4, 9, 10), end(4)]
+        expected = answer(minimum=2) + error(4, beats[2]) + dropped(3, 1, 144, 144) + dropped(3, 1, 0, 0)
+        expected += group(4, 2, 0, 4, 144, 152, o=1)
+        self.assertEqual(run(beats), expected)
+
+    def test_config_after_held_beat(self):
+        beats = [end(3), end(9), cfg(minimum=2), ev(4, 0, 0), end(4)]
+        expected = error(3, beats[1]) + answer(minimum=2) + dropped(4, 1, 0, 0)
+        self.assertEqual(run(beats), expected)
+
+    def test_filtered_against_full_table(self):
+        beats = [cfg(space=0, window=255, timeout=255)]
+        beats += [ev(1, 0, 2 * k) for k in range(64)] + [end(1)]
+        beats += [cfg(space=0, window=255, timeout=255, minimum=2), ev(2, 20, 0), ev(2, 40, 0), ev(2, 40, 1), end(2)]
+        output = run(beats, lanes=1)
+        expected = group(2, 2, 1023, 0, 640, 8, u=1) + dropped(2, 1, 320, 0)
+        self.assertEqual(output[-4:], expected)
+
+    def test_zero_intensity_dropped(self):
+        beats = [cfg(minimum=4), ev(1, 7, 9, 0), ev(1, 7, 10, 0), end(1)]
+        self.assertEqual(run(beats), answer(minimum=4) + dropped(1, 2, 0, 0, z=1))
+
+    def test_saturated_group_passes(self):
+        beats = [cfg(minimum=63)] + [ev(1, r, c, 4095) for r in (1022, 1023) for c in range(1024)] + [end(1)]
+        self.assertEqual(run(beats), answer(minimum=63) + group(1, 2048, 0, 1, 8194, 8184, s=1, o=1))
+
+    def test_reset_value(self):
+        beats = [ev(1, 3, 3), end(1)]
+        self.assertEqual(run(beats), single(1, 3, 3, 0, 1, o=1))
+
+    def test_bist_keeps_minimum(self):
+        beats = [cfg(minimum=2), ev(1, 3, 3), ev(1, 3, 4), end(1), BIST_START, ev(2, 3, 3), end(2)]
+        expected = answer(minimum=2) + group(1, 2, 0, 1, 48, 56, o=1) + flash(3, 1, 1, 1, 0, 12, 14)
+        expected += restart() + dropped(2, 1, 48, 48)
+        self.assertEqual(run(beats), expected)
+
+
+# ------------------------------------------------------------------
 # BIST directive
 # ------------------------------------------------------------------
 
diff -ruN a/tb/newent_flc_tb.sv b/tb/newent_flc_tb.sv
--- a/tb/newent_flc_tb.sv
+++ b/tb/newent_flc_tb.sv
@@ -26,7 +26,7 @@
   localparam int          MAX_BEATS      = 1 << 18;
   localparam logic [63:0] DIRECTIVE_BIST = 64'hFFFF_FFFF_FFFF_FF01;
   localparam logic [63:0] DIRECTIVE_MARK = 64'hFFFF_FFFF_FFFF_FF02;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h10F1_C001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h20F1_C001;
   localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
   localparam logic [3:0]  IR_IDCODE      = 4'b0001;
   localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
@@ -148,7 +148,7 @@
   string       test_name           = "";
   // The table's capacity and the lanes that tie depend on the lane
   // count, so each configuration has a case set of its own
-  string       case_dir            = LANES == 6 ? "tests/cases" : $sformatf("tests/cases/lanes%0d", LANES);
+  string       case_dir            = LANES == 6 ? "tests/cases/eco1" : $sformatf("tests/cases/eco1/lanes%0d", LANES);
   string       case_name           = "";
   int unsigned seed                = 1;
   real         period_ns           = 8.333;
@@ -209,6 +209,10 @@
   realtime     group_first_ns      = 0.0;
   realtime     group_last_ns       = 0.0;
   longint      group_count         = 0;
+  longint      dropped_count       = 0;
+  longint      unmatched_count     = 0;
+  longint      flash_count         = 0;
+  bit          dropped_second      = 1'b0;
 
   // Resets
   bit          bist_may_run        = 1'b0;
@@ -517,6 +521,25 @@
       if (restart_count == 1)
         restart_first_cycle = cycle;
     end
+    // Whatever the case, a dropped group joins and opens nothing
+    if (dropped_second) begin
+      dropped_second = 1'b0;
+      if (got[57:48] !== 10'd1023 || got[47:32] !== 16'd0)
+        fail($sformatf("%s: dropped group record with flash %0d and first frame %0d",
+                       case_name, got[57:48], got[47:32]));
+    end
+    if (first && got[63:60] == 4'd1) begin
+      if (got[55]) begin
+        dropped_count++;
+        dropped_second = 1'b1;
+        if (got[57:56] !== 2'b00)
+          fail($sformatf("%s: dropped group record %017h with O or U set", case_name, got));
+      end
+      if (got[56])
+        unmatched_count++;
+    end
+    if (first && got[63:60] == 4'd2)
+      flash_count++;
     if (group_measure && first && got[63:60] == 4'd1) begin
       if (group_count == 0) begin
         group_first_cycle = cycle;
@@ -546,9 +569,10 @@
   initial begin
     forever begin
       @(posedge clk);
-      if (!rst_n)
+      if (!rst_n) begin
         out_first_beat = 1'b1;
-      else if (m_axis_tvalid && m_axis_tready)
+        dropped_second = 1'b0;
+      end else if (m_axis_tvalid && m_axis_tready)
         take_output({m_axis_tlast, m_axis_tdata});
     end
   end
@@ -709,6 +733,9 @@
     group_last_cycle  = 0;
     group_first_ns    = 0.0;
     group_last_ns     = 0.0;
+    dropped_count     = 0;
+    unmatched_count   = 0;
+    flash_count       = 0;
   endfunction
 
   // Play the loaded case from its first entry. With offer_now the first
@@ -1238,6 +1265,44 @@
     play_case("labels", 0);
     core_reset();
     play_case("ties", 0);
+    core_reset();
+    test_min_size();
+  endtask
+
+  // The storm cases hold the same noise at minimums 0 and 2, so that only
+  // the first fills the table
+  task automatic test_min_size();
+    longint unmatched_plain;
+    longint flashes_plain;
+
+    play_case("min_off", 0);
+    check(dropped_count == 0, "min_off: no group dropped at minimums 0 and 1");
+    core_reset();
+    play_case("min_edge", 0);
+    core_reset();
+    play_case("min_change", 0);
+    core_reset();
+    play_case("min_inside", 0);
+    core_reset();
+
+    ready_mode          = READY_RANDOM;
+    ready_stall_percent = 30;
+    play_case("min_full", 10);
+    ready_mode = READY_ALWAYS;
+    check(dropped_count > 0 && unmatched_count > 0,
+          $sformatf("min_full: %0d dropped and %0d unmatched groups on a full table", dropped_count, unmatched_count));
+    core_reset();
+
+    play_case("storm_min0", 0);
+    unmatched_plain = unmatched_count;
+    flashes_plain   = flash_count;
+    core_reset();
+    play_case("storm_min2", 0);
+    check(unmatched_plain > 0 && unmatched_count == 0,
+          $sformatf("storm: %0d unmatched groups at minimum 0, %0d at minimum 2", unmatched_plain, unmatched_count));
+    check(dropped_count > 0 && flash_count < flashes_plain,
+          $sformatf("storm: %0d flash records at minimum 2 against %0d at minimum 0, %0d groups dropped",
+                    flash_count, flashes_plain, dropped_count));
   endtask
 
   task automatic test_backpressure();
@@ -1977,6 +2042,7 @@
       "bist":         test_bist();
       "bist_fault":   test_bist_fault();
       "bist_sweep":   test_bist_sweep();
+      "min_size":     test_min_size();
       default:        fail($sformatf("unknown test '%s'", test_name));
     endcase
     note($sformatf("%0d checks passed", checks_passed));
