Release 1.1 reference model and its tests

The model quantizes a coverage of -4096 or below as full coverage and reports
the wrap, and the test of eight overlapping squares now expects full print
and the flag.

diff --git a/model/drumlin_model.py b/model/drumlin_model.py
index 3b5104f..0f34447 100755
--- a/model/drumlin_model.py
+++ b/model/drumlin_model.py
@@ -28,6 +28,7 @@ RING_BIST_DONE = 257
 RING_BIST_REFUSED = 258
 RING_COORD_CLAMPED = 259
 RING_DOSE_SATURATED = 260
+RING_COVERAGE_WRAPPED = 261
 RING_BIST_FAIL = 262
 RING_TILE_COUNT = 272
 
@@ -263,19 +264,37 @@ def buffer_words(cover, area):
 
 # Sweep and gray output
 
-def quantize_row(cover_row, area_row, thresholds=DEFAULT_THRESHOLDS):
+def clamp_coverage(reading):
+    """Return (coverage, wrapped) for a signed 16-bit coverage reading.
+
+    Readings from -4095 to -1 come from rounding and clamp to 0. A reading of
+    -4096 or below is out of range and is quantized as full coverage.
+    """
+    if reading <= -FULL_DOSE:
+        return FULL_DOSE, True
+    return clamp(reading, 0, FULL_DOSE), False
+
+
+def sweep_row(cover_row, area_row, thresholds=DEFAULT_THRESHOLDS):
+    """Return (levels, wrapped) of one row."""
     ordered = sorted(thresholds)
     running = 0
     error = 0
     levels = []
+    wrapped_any = False
     for x in range(TILE_PIXELS):
-        coverage = to_signed16(running + area_row[x])
-        value = clamp(coverage, 0, FULL_DOSE) + error
+        coverage, wrapped = clamp_coverage(to_signed16(running + area_row[x]))
+        wrapped_any |= wrapped
+        value = coverage + error
         level = bisect_right(ordered, value)
         error = clamp(value - NOMINAL[level], ERROR_MIN, ERROR_MAX)
         running = (running + cover_row[x]) & 0xFFFF
         levels.append(level)
-    return levels
+    return levels, wrapped_any
+
+
+def quantize_row(cover_row, area_row, thresholds=DEFAULT_THRESHOLDS):
+    return sweep_row(cover_row, area_row, thresholds)[0]
 
 
 def gray_word_order():
@@ -318,6 +337,7 @@ def unpack_gray(words):
 class Status:
     coord_clamped: bool = False
     dose_saturated: bool = False
+    coverage_wrapped: bool = False
     tile_count: int = 0
     bist_done: bool = False
     bist_refused: bool = False
@@ -329,6 +349,7 @@ class Status:
                 | int(self.bist_refused) << RING_BIST_REFUSED
                 | int(self.coord_clamped) << RING_COORD_CLAMPED
                 | int(self.dose_saturated) << RING_DOSE_SATURATED
+                | int(self.coverage_wrapped) << RING_COVERAGE_WRAPPED
                 | (self.bist_fail & 0x3FF) << RING_BIST_FAIL
                 | (self.tile_count & 0xFFFF) << RING_TILE_COUNT)
 
@@ -349,6 +370,7 @@ class TileResult:
     dose_saturated: bool
     dropped: int
     edges: int
+    coverage_wrapped: bool = False
     status: Status = None
 
     def gray_last(self, word_index):
@@ -395,12 +417,14 @@ def rasterize_tile(records, config=DEFAULT_CONFIG, index=0, keep_pieces=True):
             if keep_pieces:
                 pieces.append((c, r, piece_cover, piece_area))
 
-    levels = [quantize_row(cover[y], area[y], config.thresholds) for y in range(TILE_PIXELS)]
+    rows = [sweep_row(cover[y], area[y], config.thresholds) for y in range(TILE_PIXELS)]
+    levels = [row_levels for row_levels, _ in rows]
     return TileResult(index=index, buffer_set=index & 1, config=config,
                       records=[record_int(r) for r in records], levels=levels,
                       gray_words=pack_gray(levels), updates=updates, cover=cover, area=area,
                       pieces=pieces, coord_clamped=clamped_any, dose_saturated=saturated_any,
-                      dropped=dropped, edges=edges)
+                      dropped=dropped, edges=edges,
+                      coverage_wrapped=any(wrapped for _, wrapped in rows))
 
 
 def split_tiles(records, keep_open=False):
@@ -443,6 +467,7 @@ class Core:
         self.tiles += 1
         self.status.coord_clamped |= result.coord_clamped
         self.status.dose_saturated |= result.dose_saturated
+        self.status.coverage_wrapped |= result.coverage_wrapped
         self.status.tile_count = (self.status.tile_count + 1) & 0xFFFF
         result.status = Status(**vars(self.status))
         return result
@@ -500,6 +525,7 @@ def ring_decode(sr):
         "bist_refused": sr >> RING_BIST_REFUSED & 1,
         "coord_clamped": sr >> RING_COORD_CLAMPED & 1,
         "dose_saturated": sr >> RING_DOSE_SATURATED & 1,
+        "coverage_wrapped": sr >> RING_COVERAGE_WRAPPED & 1,
         "bist_fail": sr >> RING_BIST_FAIL & 0x3FF,
         "tile_count": sr >> RING_TILE_COUNT & 0xFFFF,
     }
@@ -734,7 +760,8 @@ def _command_run(args):
         print(f"tile {result.index} set {result.buffer_set} edges {result.edges} "
               f"dropped {result.dropped} updates {result.updates} "
               f"coord_clamped {int(result.coord_clamped)} "
-              f"dose_saturated {int(result.dose_saturated)}")
+              f"dose_saturated {int(result.dose_saturated)} "
+              f"coverage_wrapped {int(result.coverage_wrapped)}")
         if args.levels:
             print(_format_levels(result.levels))
         if args.words:
@@ -746,7 +773,8 @@ def _command_run(args):
     if results:
         status = results[-1].status
         print(f"status coord_clamped {int(status.coord_clamped)} "
-              f"dose_saturated {int(status.dose_saturated)} tile_count {status.tile_count}")
+              f"dose_saturated {int(status.dose_saturated)} "
+              f"coverage_wrapped {int(status.coverage_wrapped)} tile_count {status.tile_count}")
     return 0
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 02f9874..1044f13 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -120,6 +120,7 @@ def ring_layout():
     status = model.Status(coord_clamped=True, tile_count=0x1234, bist_fail=0x201)
     fields = model.ring_decode(model.RING_DEFAULT | status.ring_bits())
     check(fields["coord_clamped"] == 1 and fields["dose_saturated"] == 0, "sticky bits")
+    check(fields["coverage_wrapped"] == 0, "wrap bit clear")
     check(fields["tile_count"] == 0x1234 and fields["bist_fail"] == 0x201, "counters")
     check(fields["config"] == model.DEFAULT_CONFIG, "config round trip")
 
@@ -266,6 +267,31 @@ def half_dose_rectangle():
         check(result.levels[y] == expected, f"row {y}")
 
 
+def readings(result, y):
+    """Signed coverage of each pixel of row y, before the clamp."""
+    running = 0
+    values = []
+    for x in range(64):
+        values.append(model.to_signed16(running + result.area[y][x]))
+        running = (running + result.cover[y][x]) & 0xFFFF
+    return values
+
+
+def levels_10(result):
+    """Levels under the release 1.0 rule, where every negative reading clamps to 0."""
+    levels = []
+    for y in range(64):
+        error = 0
+        row = []
+        for reading in readings(result, y):
+            value = model.clamp(reading, 0, 4096) + error
+            level = sum(1 for t in result.config.thresholds if value >= t)
+            error = model.clamp(value - model.NOMINAL[level], -8192, 8191)
+            row.append(level)
+        levels.append(row)
+    return levels
+
+
 @test
 def overlap_capacity():
     square = model.rectangle(1024, 1024, 2048, 2048, 4096)
@@ -273,9 +299,126 @@ def overlap_capacity():
     check(seven.levels[5][4:8] == [15] * 4 and count_levels(seven) == {0: 4080, 15: 16},
           "seven overlapping squares are exact")
     check(seven.area_signed(4, 5) == 28672, "seven squares sum to 28672")
+    check(not seven.coverage_wrapped, "seven squares not flagged")
     eight = single_tile(square * 8)
     check(eight.area_signed(4, 5) == -32768, "eight squares wrap to -32768")
-    check(count_levels(eight) == {0: 4096}, "eight overlapping squares read as zero")
+    check(count_levels(eight) == {0: 4080, 15: 16}, "eight overlapping squares print full")
+    check(eight.coverage_wrapped, "eight squares flagged")
+
+
+@test
+def overlap_counts():
+    square = model.rectangle(1024, 1024, 2048, 2048, 4096)
+    # overlap count: (reading inside, level inside, flagged)
+    expected = {7: (28672, 15, False), 8: (-32768, 15, True), 15: (-4096, 15, True),
+                16: (0, 0, False), 17: (4096, 15, False), 23: (28672, 15, False),
+                24: (-32768, 15, True)}
+    for count, (reading, level, wrapped) in expected.items():
+        result = single_tile(square * count)
+        for y in range(4, 8):
+            check(readings(result, y)[4:8] == [reading] * 4, f"{count} squares row {y} reading")
+            check(result.levels[y][4:8] == [level] * 4, f"{count} squares row {y} level")
+            check(readings(result, y)[8:] == [0] * 56, f"{count} squares row {y} past the edge")
+        lit = 16 if level else 0
+        check(count_levels(result) == ({0: 4096 - lit, 15: lit} if lit else {0: 4096}),
+              f"{count} squares level counts")
+        check(result.coverage_wrapped == wrapped, f"{count} squares flag")
+
+
+@test
+def clamp_readings():
+    check(model.clamp_coverage(-1) == (0, False), "-1 clamps to 0")
+    check(model.clamp_coverage(-4095) == (0, False), "-4095 clamps to 0")
+    check(model.clamp_coverage(-4096) == (4096, True), "-4096 is out of range")
+    check(model.clamp_coverage(-4097) == (4096, True), "-4097 is out of range")
+    check(model.clamp_coverage(-32768) == (4096, True), "-32768 is out of range")
+    check(model.clamp_coverage(32767) == (4096, False), "32767 clamps to 4096")
+    check(model.clamp_coverage(2000) == (2000, False), "in range")
+    for reading, level, wrapped in ((-4095, 0, False), (-4096, 15, True), (-32768, 15, True)):
+        area = [0] * 64
+        area[10] = reading & 0xFFFF
+        levels, flag = model.sweep_row([0] * 64, area)
+        check(levels[10] == level and flag == wrapped, f"reading {reading} in a row")
+        check(levels[:10] == [0] * 10 and levels[11:] == [0] * 53, f"reading {reading} alone")
+
+
+@test
+def up_traced_squares():
+    corners = [(2048, 1024), (2048, 2048), (1024, 2048), (1024, 1024)]
+    check(model.signed_area2(corners) > 0, "traced with its left edge running up")
+    for dose, count, reading, level, wrapped in ((4095, 1, -4095, 0, False),
+                                                 (4096, 1, -4096, 15, True),
+                                                 (4096, 8, -32768, 15, True)):
+        result = single_tile(model.polygon(corners, dose, orient=False) * count)
+        check(readings(result, 5)[4:8] == [reading] * 4, f"dose {dose} x{count} reading")
+        check(result.levels[5][4:8] == [level] * 4, f"dose {dose} x{count} level")
+        check(result.coverage_wrapped == wrapped, f"dose {dose} x{count} flag")
+
+
+@test
+def wrapped_carry():
+    # With every threshold at 5000 only a carried full pixel reaches a level, so the
+    # pixel after the wrap shows the carry that the wrapped pixel left.
+    area = [0] * 64
+    area[3] = -4096 & 0xFFFF
+    area[4] = 1000
+    levels, flag = model.sweep_row([0] * 64, area, [5000] * 15)
+    check(flag and levels[3:6] == [0, 15, 0], f"carry of a wrapped pixel {levels[3:6]}")
+    area[3] = -4095 & 0xFFFF
+    levels, flag = model.sweep_row([0] * 64, area, [5000] * 15)
+    check(not flag and levels[3:6] == [0, 0, 0], f"carry of a clamped pixel {levels[3:6]}")
+
+
+@test
+def rounding_triangle():
+    result = single_tile(model.polygon([(255, 0), (257, 8), (257, 0)], 4095))
+    check(readings(result, 0)[:3] == [0, -1, 0], f"readings {readings(result, 0)[:3]}")
+    check(count_levels(result) == {0: 4096}, "level 0 everywhere")
+    check(not result.coverage_wrapped, "not flagged")
+    check(result.levels == levels_10(result), "as in release 1.0")
+
+
+def small_figures(dose=4095):
+    """A row of small figures at dose 4095, every other one reading below zero beside it."""
+    generator = random.Random(4095)
+    records = []
+    for k in range(0, 61, 3):
+        x = 256 * k + 255
+        y = 12 * 256
+        records += model.polygon([(x, y), (x + 2, y + (4, 6, 8, 12)[k % 4]), (x + 2, y)], dose)
+        x = 256 * (k + 2) + generator.randrange(0, 200)
+        y = 12 * 256 + generator.randrange(0, 200)
+        records += model.polygon([(x, y), (x + generator.randrange(3, 40), y + generator.randrange(3, 40)),
+                                  (x + generator.randrange(3, 40), y - generator.randrange(0, 20))], dose)
+    return records
+
+
+@test
+def small_figures_row():
+    result = single_tile(small_figures())
+    row = readings(result, 12)
+    below = [x for x in range(64) if row[x] < 0]
+    check(len(below) >= 15, f"{len(below)} pixels read below zero")
+    check(min(row) > -4096, f"lowest reading {min(row)}")
+    check(not result.coverage_wrapped, "not flagged")
+    check(result.levels == levels_10(result), "as in release 1.0")
+
+
+@test
+def wrap_status():
+    square = model.close_tile(model.rectangle(1024, 1024, 2048, 2048, 4096) * 8)
+    plain = model.close_tile(model.rectangle(1024, 1024, 2048, 2048, 4096))
+    tiles = model.run_stream(plain + square + plain)
+    check([t.coverage_wrapped for t in tiles] == [False, True, False], "per tile flag")
+    check([t.status.coverage_wrapped for t in tiles] == [False, True, True], "sticky flag")
+    core = model.Core()
+    model.run_stream(square, core=core)
+    core = model.Core()
+    tile = model.run_stream(plain, core=core)[0]
+    check(not tile.status.coverage_wrapped, "a new core starts clear")
+    bits = tiles[2].status.ring_bits()
+    check(bits >> model.RING_COVERAGE_WRAPPED & 1 and model.RING_COVERAGE_WRAPPED == 261, "bit 261")
+    check(model.ring_decode(bits)["coverage_wrapped"] == 1, "decoded")
 
 
 @test
