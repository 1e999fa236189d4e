Release 1.1 case generator

The generator records the wrap in the tile table and writes the directed
cases of tags 8 to 15.

diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 7f052cd..710e70e 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -22,6 +22,7 @@ FULL = model.FULL_DOSE
 # Tile table flags
 FLAG_CLAMPED = 1
 FLAG_SATURATED = 2
+FLAG_WRAPPED = 4
 
 
 # Case container
@@ -63,11 +64,15 @@ class Case:
             updates = {r.updates for r in results}
             if len(updates) != 1:
                 raise ValueError("update count depends on the configuration")
+            if len({r.coverage_wrapped for r in results}) != 1:
+                raise ValueError("coverage wrap depends on the configuration")
             flags = 0
             if results[0].coord_clamped:
                 flags |= FLAG_CLAMPED
             if results[0].dose_saturated:
                 flags |= FLAG_SATURATED
+            if results[0].coverage_wrapped:
+                flags |= FLAG_WRAPPED
             block = len(words) // model.WORDS_PER_TILE
             for result in results:
                 words.extend(result.gray_words)
@@ -168,6 +173,40 @@ def opener():
     return model.make_record(0, 0, 0, 0, 0, tile_end=0, no_edge=1)
 
 
+def stack(count, x0, y0, x1, y1, dose=FULL, up=False):
+    """count copies of a rectangle on whole pixels; up traces its left edge upward."""
+    corners = [(x0 * PX, y0 * PX), (x0 * PX, y1 * PX), (x1 * PX, y1 * PX), (x1 * PX, y0 * PX)]
+    if up:
+        corners.reverse()
+    return model.polygon(corners, dose, orient=False) * count
+
+
+def small_figures(row, dose=4095):
+    """Small figures along one row. Each triangle on a pixel border at the row's top
+    reads -1 in the pixel to its right, from the rounding of its cover and area."""
+    rng = random.Random(row)
+    records = []
+    for k in range(0, 61, 3):
+        x = k * PX + 255
+        y = row * PX
+        records += model.polygon([(x, y), (x + 2, y + (4, 6, 8, 12)[k % 4]), (x + 2, y)], dose)
+        x = (k + 2) * PX + rng.randrange(0, 200)
+        y = row * PX + rng.randrange(20, 200)
+        records += model.polygon([(x, y), (x + rng.randrange(3, 40), y + rng.randrange(3, 40)),
+                                  (x + rng.randrange(3, 40), y - rng.randrange(0, 20))], dose)
+    return records
+
+
+def readings(result, y):
+    """Signed coverage of each pixel of row y, as the quantizer reads it before the clamp."""
+    running = 0
+    values = []
+    for x in range(model.TILE_PIXELS):
+        values.append(model.to_signed16(running + result.area[y][x]))
+        running = (running + result.cover[y][x]) & 0xFFFF
+    return values
+
+
 def dense_tile(phase, parts=3):
     """Angled line-and-space of the peak workload: 1.5 px lines, 3.5 px pitch, slope 1/2."""
     return lines(width=384, pitch=896, slope=Fraction(1, 2), offset=phase, parts=parts)
@@ -402,7 +441,7 @@ def case_directed():
     case.tile(close(busy[:3] + figure([(x * PX, y * PX) for x, y in zigzag], 2700)
                     + figure([(x * PX, y * PX) for x, y in inside], 1000) + busy[3:]), 5)
 
-    # tag 6: seven overlapping full-dose figures
+    # tag 6: seven copies each of two full-dose figures, fourteen deep where they cross
     seven = []
     for k in range(7):
         seven += rect(2.3, 2.6, 40.7, 30.1)
@@ -413,6 +452,35 @@ def case_directed():
     case.tile(close(figure([(30 * PX, 30 * PX), (30 * PX, 80 * PX), (90 * PX, 80 * PX), (90 * PX, 30 * PX)],
                            clip=False)), 7)
     case.tile(close(rect(5.5, 40.5, 20.5, 50.5, 5000)), 7)
+
+    # tag 8: readings below zero from rounding, clamped, and overlaps that read in range.
+    # The slivers reach pixel 63 of rows 60 to 63 by 6 units. Eight of them read 768
+    # there, while the sum left after the last pixel is -32768, which must not be
+    # flagged because no valid pixel reads it.
+    case.tile(close(model.polygon([(255, 0), (257, 8), (257, 0)], 4095)), 8)
+    case.tile(close(small_figures(12) + small_figures(37)), 8)
+    case.tile(close(stack(7, 20, 30, 26, 36)), 8)
+    case.tile(close(stack(16, 20, 30, 26, 36)), 8)
+    case.tile(close(stack(17, 20, 30, 26, 36)), 8)
+    case.tile(close(stack(1, 9, 3, 13, 7, 4095, up=True)), 8)
+    case.tile(close(model.rectangle(TILE - 6, 60 * PX, TILE, TILE) * 8), 8)
+
+    # tags 9 to 14: one out-of-range tile each; from tag 12 on, each wraps in the
+    # rows of one row quantizer only
+    case.tile(close(stack(8, 20, 30, 26, 36)), 9)
+    case.tile(close(stack(15, 20, 30, 26, 36)), 10)
+    case.tile(close(stack(24, 20, 30, 26, 36)), 11)
+    case.tile(close(stack(1, 9, 4, 10, 5, up=True)), 12)
+    case.tile(close(stack(8, 11, 5, 12, 6, up=True)), 13)
+    case.tile(close(figure([(2.3 * PX, 19.6 * PX), (2.3 * PX, 24.4 * PX), (7.6 * PX, 24.4 * PX),
+                            (7.6 * PX, 19.6 * PX)], 2500)
+                    + stack(8, 8, 22, 9, 23)
+                    + figure([(13.3 * PX, 19.2 * PX), (14.1 * PX, 24.8 * PX), (40.6 * PX, 23.3 * PX),
+                              (31.7 * PX, 20.1 * PX)], 3000)
+                    + rect(44.5, 18.75, 58.25, 22.5, 1700)), 14)
+
+    # tag 15: the last pixel of the last tile wraps
+    case.tile(close(stack(8, 63, 63, 64, 64)), 15)
     return case
 
 
@@ -500,6 +568,8 @@ def check_case(case):
         for tile in full:
             if any(w != 0xFFFFFFFFFFFFFFFF for w in tile["results"][0].gray_words):
                 raise SystemExit("full tile does not read level 15 everywhere")
+    if case.name == "directed":
+        notes += check_wraps(case)
     if case.name in ("config", "resets"):
         for index, tile in enumerate(case.tiles):
             words = [tuple(r.gray_words) for r in tile["results"]]
@@ -519,6 +589,66 @@ def check_case(case):
     return notes
 
 
+def check_wraps(case):
+    """Each wrap tile of the directed run reads and prints what its comment says."""
+    tiles = {}
+    for tile in case.tiles:
+        tiles.setdefault(tile["tag"], []).append(tile["results"][0])
+
+    def wrapped_at(result):
+        return [(x, y) for y in range(64) for x, v in enumerate(readings(result, y)) if v <= -4096]
+
+    inside = {}
+    for tag, index, count in ((8, 2, 7), (8, 3, 16), (8, 4, 17), (9, 0, 8), (10, 0, 15), (11, 0, 24)):
+        result = tiles[tag][index]
+        inside[count] = ({v for y in range(30, 36) for v in readings(result, y)[20:26]},
+                         result.levels[32][20:26], result.coverage_wrapped)
+    expected = {7: ({28672}, [15] * 6, False), 8: ({-32768}, [15] * 6, True),
+                15: ({-4096}, [15] * 6, True), 16: ({0}, [0] * 6, False),
+                17: ({4096}, [15] * 6, False), 24: ({-32768}, [15] * 6, True)}
+    if inside != expected:
+        raise SystemExit(f"overlapping squares read {inside}")
+
+    up = tiles[8][5]
+    if {v for y in range(3, 7) for v in readings(up, y)[9:13]} != {-4095} or up.levels[5][9:13] != [0] * 4:
+        raise SystemExit("up-traced square at dose 4095 does not read -4095")
+    for tag, reading in ((12, -4096), (13, -32768)):
+        result = tiles[tag][0]
+        (x, y), = wrapped_at(result)
+        if readings(result, y)[x] != reading or result.levels[y][x] != 15:
+            raise SystemExit(f"up-traced squares of tag {tag} do not read {reading}")
+
+    for index in (0, 1):
+        result = tiles[8][index]
+        lowest = min(min(readings(result, y)) for y in range(64))
+        if not -4096 < lowest < 0:
+            raise SystemExit(f"rounding tile {index}: lowest reading {lowest}")
+    below = sum(1 for y in range(64) for v in readings(tiles[8][1], y) if v < 0)
+    if below < 30:
+        raise SystemExit(f"small figures: only {below} pixels read below zero")
+
+    sliver = tiles[8][6]
+    for y in range(60, 64):
+        past = model.to_signed16(sum(sliver.cover[y]))
+        if readings(sliver, y)[63] != 768 or past != -32768:
+            raise SystemExit(f"sliver row {y}: reads {readings(sliver, y)[63]}, sum past the edge {past}")
+
+    row = tiles[14][0]
+    if sum(1 for v in row.levels[22][9:] if v) < 20:
+        raise SystemExit("wrapped row has too few lit pixels after the wrap")
+    for tag, quantizer in ((12, 0), (13, 1), (14, 2), (15, 3)):
+        rows = {y % 4 for _, y in wrapped_at(tiles[tag][0])}
+        if rows != {quantizer}:
+            raise SystemExit(f"tag {tag} wraps on row quantizers {sorted(rows)}")
+    if wrapped_at(tiles[15][0]) != [(63, 63)]:
+        raise SystemExit("the last tile does not wrap at its last pixel alone")
+
+    flagged = {tag for tag, results in tiles.items() if any(r.coverage_wrapped for r in results)}
+    if flagged != {6, 9, 10, 11, 12, 13, 14, 15}:
+        raise SystemExit(f"tags with a wrap: {sorted(flagged)}")
+    return [f"directed: {below} pixels of the small figures read below zero"]
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--only", nargs="*", help="case names to write")
