diff -ruN a/model/dhc_model.py b/model/dhc_model.py
--- a/model/dhc_model.py	2026-12-21 02:30:24.031040484 +0000
+++ b/model/dhc_model.py	2026-12-21 02:32:22.380700581 +0000
@@ -13,6 +13,8 @@
                -5, -3, -1, 2, 4, 6, 8, 11, 14, 18, 23, 29, 35, 43, 53, 65,
                81, 101, 127]
 RESET_ALLOWANCE = 16
+NO_FLOORS = (0, 0, 0, 0)
+FLOOR_MAX = 127
 
 CLASS_NONE = 0
 CLASS_DARK = 1
@@ -24,7 +26,7 @@
     return ((value + 128) & 0xFF) - 128
 
 
-def check_config(edges, allowances, gray_bins):
+def check_config(edges, allowances, gray_bins, floors=NO_FLOORS):
     if not GRAY_BINS_MIN <= gray_bins <= GRAY_BINS_MAX:
         raise ValueError(f"GRAY_BINS {gray_bins} outside 12 to 16")
     if len(edges) != DIFF_BINS - 1:
@@ -37,6 +39,11 @@
     for allowance in allowances:
         if not 0 <= allowance <= 0xFFFF:
             raise ValueError(f"allowance {allowance} is not a 16-bit value")
+    if len(floors) != SEGMENTS:
+        raise ValueError(f"{len(floors)} floors, expected 4")
+    for floor in floors:
+        if not 0 <= floor <= FLOOR_MAX:
+            raise ValueError(f"floor {floor} is not a 7-bit value")
 
 
 def default_skew(gray_bins=16):
@@ -168,15 +175,24 @@
     return dark, bright
 
 
-def tile_thresholds(histogram, allowances, edges, gray_bins):
+def floor_thresholds(dark, bright, floor):
+    # Skip the clamp at a zero floor, because min(dark, 0) would move the
+    # positive dark threshold of a table that does not rise
+    if floor == 0:
+        return dark, bright
+    return min(dark, -floor), max(bright, floor)
+
+
+def tile_thresholds(histogram, allowances, edges, gray_bins, floors=NO_FLOORS):
     table = []
     for segment in range(SEGMENTS):
         for gray in range(16):
             if gray >= gray_bins:
                 table.append((-128, 127))
                 continue
-            table.append(cell_thresholds(histogram[segment][gray],
-                                         allowances[segment], edges))
+            dark, bright = cell_thresholds(histogram[segment][gray],
+                                           allowances[segment], edges)
+            table.append(floor_thresholds(dark, bright, floors[segment]))
     return table
 
 
@@ -209,13 +225,13 @@
 
 
 def run(beats, edges=RESET_EDGES, allowances=(RESET_ALLOWANCE,) * 4,
-        gray_bins=16):
+        gray_bins=16, floors=NO_FLOORS):
     """Input beats in, outgoing beats, tables and defect beats out.
 
     The returning stream is the outgoing stream unchanged. Only whole tiles
     get a table, so the defect beats of a trailing partial tile are left out.
     """
-    check_config(edges, allowances, gray_bins)
+    check_config(edges, allowances, gray_bins, floors)
     result = Result()
     histogram = new_histogram()
     for index, word in enumerate(beats):
@@ -227,7 +243,7 @@
         if index % TILE_BEATS == TILE_BEATS - 1:
             result.histograms.append(histogram)
             result.tables.append(tile_thresholds(histogram, allowances, edges,
-                                                 gray_bins))
+                                                 gray_bins, floors))
             histogram = new_histogram()
 
     for index, word in enumerate(result.dfo):
diff -ruN a/model/floor_figures.py b/model/floor_figures.py
--- a/model/floor_figures.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/floor_figures.py	2026-12-21 02:32:35.790720448 +0000
@@ -0,0 +1,65 @@
+#!/usr/bin/env python3
+# Workload flags on noise and defect pixels by floor: python3 model/floor_figures.py [FLOOR ...]
+
+import argparse
+
+import numpy as np
+
+import dhc_model as dm
+import workload as wl
+
+
+def flag_map(result, shape):
+    classes = np.array([[word >> (8 * lane) & 3 for lane in range(dm.PIXELS_PER_BEAT)]
+                        for word in result.defects])
+    return classes.reshape(shape) != dm.CLASS_NONE
+
+
+def figures(image, floor):
+    """Flag counts of each segment at one floor on all four segments.
+
+    A defect pixel lies inside a defect's rectangle, whatever clipping left
+    of its amplitude. A defect pixel at 0 or 255 was clipped.
+    """
+    result = dm.run(image.beats(), list(dm.RESET_EDGES), list(wl.WORKLOAD_ALLOWANCES),
+                    floors=(floor,) * dm.SEGMENTS)
+    flagged = flag_map(result, image.test.shape)
+    defect = image.defect_mask()
+    clipped = defect & ((image.test == 0) | (image.test == 255))
+    rows = []
+    for segment in range(dm.SEGMENTS):
+        band = image.segment == segment
+        rows.append({
+            "segment": segment,
+            "noise": int((band & ~defect).sum()),
+            "noise_flagged": int((band & ~defect & flagged).sum()),
+            "defect": int((band & defect).sum()),
+            "defect_flagged": int((band & defect & flagged).sum()),
+            "clipped": int((band & clipped).sum()),
+            "clipped_flagged": int((band & clipped & flagged).sum()),
+        })
+    return rows
+
+
+def total(rows):
+    return {key: sum(row[key] for row in rows) for key in rows[0] if key != "segment"}
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("floors", type=int, nargs="*", default=[0, wl.WORKLOAD_FLOOR])
+    args = parser.parse_args()
+
+    image = wl.patterned_die()
+    print("floor  segment  noise flagged   defect flagged   clipped flagged")
+    for floor in args.floors:
+        rows = figures(image, floor)
+        for row in rows + [dict(total(rows), segment="all")]:
+            print(f"{floor:5}  {row['segment']:>7}  "
+                  f"{row['noise_flagged']:5} of {row['noise']:6}  "
+                  f"{row['defect_flagged']:4} of {row['defect']:4}      "
+                  f"{row['clipped_flagged']:3} of {row['clipped']:3}")
+
+
+if __name__ == "__main__":
+    main()
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-21 02:30:24.031141099 +0000
+++ b/model/make_cases.py	2026-12-21 02:36:17.715731048 +0000
@@ -24,11 +24,13 @@
             handle.write(f"{value:0{digits}x}\n")
 
 
-def write_case(folder, beats, edges, allowances, skew, gray_bins):
+def write_case(folder, beats, edges, allowances, skew, gray_bins, floors=None):
     os.makedirs(folder, exist_ok=True)
-    result = dm.run(beats, edges, allowances, gray_bins)
+    result = dm.run(beats, edges, allowances, gray_bins, floors or dm.NO_FLOORS)
     write_lines(os.path.join(folder, "edges.hex"), [edge & 0xFF for edge in edges], 2)
     write_lines(os.path.join(folder, "allow.hex"), allowances, 4)
+    if floors is not None:
+        write_lines(os.path.join(folder, "floor.hex"), floors, 4)
     write_lines(os.path.join(folder, "skew.hex"),
                 [skew[segment][gray] if gray < gray_bins else 0
                  for segment in range(dm.SEGMENTS) for gray in range(16)], 1)
@@ -168,40 +170,147 @@
     return beats_of(pixels), list(dm.RESET_EDGES), [16] * 4, dm.default_skew(gray_bins)
 
 
+# Threshold floor cases
+
+SEGMENT_FLOORS = (5, 10, 52, 64)
+FLOOR_ALLOWANCE = 4
+FLOOR_WIDE = 20
+
+# Reset edges with e[13] and e[16] moved, so a lone pixel at -4 and one at +3
+# give the dark threshold +5 and the bright threshold -7 at allowance 0
+UNORDERED_EDGES = (dm.RESET_EDGES[:13] + [5] + dm.RESET_EDGES[14:16] + [-6]
+                   + dm.RESET_EDGES[17:])
+UNORDERED_FLOORS = (dm.FLOOR_MAX, 3, 0, 0)
+
+
+def floor_cells(segment, floor):
+    """Cells of one segment around its floor F, at allowance 4.
+
+    No side holds more than 4 pixels beyond the zero bin unless it is meant
+    to cross there, so each cell's thresholds follow from one tail.
+    """
+    near = floor + 1
+    wide = floor + FLOOR_WIDE
+    cells = [
+        # zero bin and probes at +-F and +-(F+1): (-1, 1) clamps to (-F, F)
+        (wl.level(4), [-near, -floor, floor, near] + [-1, 0, 1, 0] * 50),
+        # five pixels at -F and at +F: the thresholds are -F and F already
+        (wl.level(11), [-floor] * 5 + [floor] * 5 + [-near, near] + [0] * 20),
+        # tails at +-(F+20), outside the clamp
+        (wl.level(6), [-wide] * 5 + [wide] * 5 + [-near, near] + [0] * 20),
+        # wide dark tail and a quiet bright side: only the bright side clamps
+        (wl.level(10), [-wide] * 5 + [floor, near] + [0] * 20),
+        # wide bright tail and a quiet dark side: only the dark side clamps
+        (wl.level(5), [wide] * 5 + [-floor, -near] + [0] * 20),
+        # tails in bins 0 and 31: -128 and +127 stay at any floor
+        (128, [-127] * 5 + [127] * 5 + [0] * 20),
+    ]
+    return [pixel(diff, reference, segment) for reference, diffs in cells for diff in diffs]
+
+
+def floor_segment_image():
+    """One tile: the cells of floor_cells in every segment, in noise at gray bin 12."""
+    rng = np.random.default_rng(9)
+    special = []
+    for segment, floor in enumerate(SEGMENT_FLOORS):
+        special += floor_cells(segment, floor)
+    cloud = [noise_cloud(TILE_PIXELS // dm.SEGMENTS, wl.level(12), segment, rng)
+             for segment in range(dm.SEGMENTS)]
+    filler = [item for group in zip(*cloud) for item in group]
+    order = rng.permutation(len(special))
+    return beats_of(scatter([special[i] for i in order], filler, rng))
+
+
+def floor_segment_case(gray_bins, segment):
+    floors = [0] * dm.SEGMENTS
+    floors[segment] = SEGMENT_FLOORS[segment]
+    return (floor_segment_image(), list(dm.RESET_EDGES), [FLOOR_ALLOWANCE] * 4,
+            dm.default_skew(gray_bins), tuple(floors))
+
+
+def floor_unordered_case(gray_bins):
+    """Edges that do not rise, floor 127 on segment 0 and 3 on segment 1.
+
+    Every segment holds the same cells at allowance 0, so segments 2 and 3
+    show the unclamped thresholds beside the clamped ones.
+    """
+    rng = np.random.default_rng(10)
+    special = []
+    for segment in range(dm.SEGMENTS):
+        # dark +5 and bright -7: every pixel of the cell is flagged unclamped
+        special += [pixel(diff, wl.level(3), segment) for diff in (-4, 3, 0, 0)]
+        # bins 0 and 31: dark -128 stays -128 at floor 127
+        special += [pixel(diff, 128, segment) for diff in (-127, 127, 0, 0)]
+        # zero bin only: (-1, 1)
+        special += [pixel(0, wl.level(13), segment)] * 4
+    filler = [pixel(int(diff), wl.level(1), int(segment))
+              for diff, segment in zip(rng.integers(-1, 2, TILE_PIXELS),
+                                       rng.integers(0, dm.SEGMENTS, TILE_PIXELS))]
+    order = rng.permutation(len(special))
+    beats = beats_of(scatter([special[i] for i in order], filler, rng))
+    return (beats, list(UNORDERED_EDGES), [0] * 4, dm.default_skew(gray_bins),
+            UNORDERED_FLOORS)
+
+
+def base_cases(gray_bins, workload):
+    return {
+        "workload": workload,
+        "conflicts": conflicts_case(gray_bins),
+        "thresholds": thresholds_case(gray_bins),
+        "table_swap": table_swap_case(gray_bins),
+        "late_tail": late_tail_case(gray_bins),
+    }
+
+
+def floor_cases(gray_bins, workload):
+    cases = {"workload_floor": workload + ((wl.WORKLOAD_FLOOR,) * dm.SEGMENTS,)}
+    for segment in range(dm.SEGMENTS):
+        cases[f"floor_segment{segment}"] = floor_segment_case(gray_bins, segment)
+    cases["floor_unordered"] = floor_unordered_case(gray_bins)
+    return cases
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("folder")
     parser.add_argument("--gray-bins", type=int, default=16)
     parser.add_argument("--skew-rule", choices=("edge", "beat"), default="beat",
                         help="rule that sets the workload's skew table")
+    parser.add_argument("--revision", choices=("base", "floor"), default="floor",
+                        help="base: the cases of the base and the second stepping, "
+                             "without floor.hex; floor: those with floor 0, and the floor cases")
     parser.add_argument("--check", action="store_true",
                         help="build into a scratch folder and compare with FOLDER")
     args = parser.parse_args()
     target = tempfile.mkdtemp() if args.check else args.folder
 
-    cases = {
-        "workload": workload_case(args.gray_bins, args.skew_rule),
-        "conflicts": conflicts_case(args.gray_bins),
-        "thresholds": thresholds_case(args.gray_bins),
-        "table_swap": table_swap_case(args.gray_bins),
-        "late_tail": late_tail_case(args.gray_bins),
-    }
-    for name, (beats, edges, allowances, skew) in cases.items():
+    workload = workload_case(args.gray_bins, args.skew_rule)
+    floor_revision = args.revision == "floor"
+    cases = {name: case + ((dm.NO_FLOORS,) if floor_revision else (None,))
+             for name, case in base_cases(args.gray_bins, workload).items()}
+    if floor_revision:
+        cases.update(floor_cases(args.gray_bins, workload))
+    for name, (beats, edges, allowances, skew, floors) in cases.items():
         if len(beats) % dm.TILE_BEATS:
             raise ValueError(f"{name}: {len(beats)} beats is not whole tiles")
         result = write_case(os.path.join(target, name), beats, edges, allowances,
-                            skew, args.gray_bins)
+                            skew, args.gray_bins, floors)
         flagged = sum(1 for word in result.defects for lane in range(4)
                       if word >> (8 * lane) & 3)
         print(f"{name}: {len(beats)} beats, {len(result.tables)} tiles, "
               f"{flagged} flagged pixels")
 
     if args.check:
-        stale = [os.path.join(name, entry)
-                 for name in cases
-                 for entry in sorted(os.listdir(os.path.join(target, name)))
-                 if not filecmp.cmp(os.path.join(target, name, entry),
-                                    os.path.join(args.folder, name, entry), shallow=False)]
+        stale = []
+        for name in cases:
+            made = set(os.listdir(os.path.join(target, name)))
+            kept_folder = os.path.join(args.folder, name)
+            kept = set(os.listdir(kept_folder)) if os.path.isdir(kept_folder) else set()
+            for entry in sorted(made | kept):
+                if entry not in made or entry not in kept or not filecmp.cmp(
+                        os.path.join(target, name, entry),
+                        os.path.join(kept_folder, entry), shallow=False):
+                    stale.append(os.path.join(name, entry))
         shutil.rmtree(target)
         if stale:
             sys.exit("cases differ from the generator: " + ", ".join(stale))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 02:30:24.031202000 +0000
+++ b/model/test_model.py	2026-12-21 02:34:29.370611625 +0000
@@ -1,6 +1,9 @@
 # Self-checks of the reference model: python3 model/test_model.py
 
+import numpy as np
+
 import dhc_model as dm
+import floor_figures
 import make_cases
 import workload as wl
 
@@ -47,6 +50,139 @@
     assert dm.cell_thresholds([0] * 32, 0, falling) == (-128, 127)
 
 
+def floored_table(diffs, allowance, floor, edges=EDGES, segment=0, gray=1):
+    histogram = dm.new_histogram()
+    histogram[segment][gray] = counts_of(diffs, edges)
+    floors = [0] * dm.SEGMENTS
+    floors[segment] = floor
+    return dm.tile_thresholds(histogram, [allowance] * 4, edges, 16, floors)
+
+
+def check_floor_worked_example():
+    table = floored_table([-2, 0, 3], 2, 3)
+    assert dm.cell_thresholds(counts_of([-2, 0, 3]), 2, EDGES) == (-1, 1)
+    assert table[1] == (-3, 3)
+    assert dm.classify(-2, 1, 0, table, 16) == (dm.CLASS_NONE, 0)
+    assert dm.classify(3, 1, 0, table, 16) == (dm.CLASS_NONE, 0)
+    assert dm.classify(0, 1, 0, table, 16) == (dm.CLASS_NONE, 0)
+    assert dm.classify(-5, 1, 0, table, 16) == (dm.CLASS_DARK, 2)
+    assert floored_table([-2, 0, 3], 0, 2)[1] == (-3, 3)
+
+    # a table that does not rise: dark +5 becomes -3, bright -7 becomes +3
+    unordered = make_cases.UNORDERED_EDGES
+    assert dm.cell_thresholds(counts_of([-4, 3], unordered), 0, unordered) == (5, -7)
+    assert floored_table([-4, 3], 0, 3, unordered)[1] == (-3, 3)
+    assert dm.floor_thresholds(5, -7, 3) == (-3, 3)
+
+    # at 127 only a difference of -128 is flagged, where D was -127 or more
+    for dark in (-128, -127, -1, 5):
+        low, high = dm.floor_thresholds(dark, 1, 127)
+        assert (low, high) == (-128 if dark == -128 else -127, 127)
+        table = [(low, high)] * dm.CELLS
+        flagged = [diff for diff in range(-128, 128)
+                   if dm.classify(diff, 0, 0, table, 16)[0] != dm.CLASS_NONE]
+        assert flagged == ([] if dark == -128 else [-128])
+
+
+def check_floor_zero():
+    # non-rising table: dark +5 and bright -7 stay, and 0 and +3 are dark
+    unordered = make_cases.UNORDERED_EDGES
+    table = floored_table([-4, 3], 0, 0, unordered)
+    assert table[1] == (5, -7)
+    assert dm.floor_thresholds(5, -7, 0) == (5, -7)
+    assert dm.classify(3, 1, 0, table, 16) == (dm.CLASS_DARK, 2)
+    assert dm.classify(0, 1, 0, table, 16) == (dm.CLASS_DARK, 5)
+    assert dm.classify(5, 1, 0, table, 16) == (dm.CLASS_BRIGHT, 12)
+
+    # every pair of signed values, and random tables with random counts
+    for dark in range(-128, 128):
+        for bright in (-128, -7, 0, 1, 127):
+            assert dm.floor_thresholds(dark, bright, 0) == (dark, bright)
+    rng = np.random.default_rng(3)
+    for _ in range(200):
+        edges = [int(edge) for edge in rng.integers(-128, 128, 31)]
+        counts = [int(count) for count in rng.integers(0, 4, 32)]
+        allowance = int(rng.integers(0, 8))
+        histogram = dm.new_histogram()
+        histogram[2][7] = counts
+        plain = dm.cell_thresholds(counts, allowance, edges)
+        assert dm.tile_thresholds(histogram, [allowance] * 4, edges, 16)[2 * 16 + 7] == plain
+        assert dm.tile_thresholds(histogram, [allowance] * 4, edges, 16,
+                                  dm.NO_FLOORS)[2 * 16 + 7] == plain
+
+
+def check_floor_max():
+    for dark in range(-128, 128):
+        for bright in range(-128, 128):
+            expected = (-128 if dark == -128 else -127, 127)
+            assert dm.floor_thresholds(dark, bright, 127) == expected
+    for segment in range(dm.SEGMENTS):
+        table = floored_table([0], 0, 127, segment=segment)
+        assert table[segment * 16 + 1] == (-127, 127)
+        assert dm.classify(-128, 1, segment, table, 16) == (dm.CLASS_DARK, 1)
+        assert dm.classify(-127, 1, segment, table, 16) == (dm.CLASS_NONE, 0)
+        assert dm.classify(127, 1, segment, table, 16) == (dm.CLASS_NONE, 0)
+        table = floored_table([-127] * 17 + [127] * 17, 16, 127, segment=segment)
+        assert table[segment * 16 + 1] == (-128, 127)
+
+
+def check_floor_signed_ends():
+    for floor in range(1, 128):
+        assert dm.floor_thresholds(-128, 127, floor) == (-128, 127)
+        assert dm.floor_thresholds(127, -128, floor) == (-floor, floor)
+        assert dm.floor_thresholds(0, 0, floor) == (-floor, floor)
+        assert dm.floor_thresholds(-floor, floor, floor) == (-floor, floor)
+        assert dm.floor_thresholds(-floor - 1, floor + 1, floor) == (-floor - 1, floor + 1)
+        assert dm.floor_thresholds(1 - floor, floor - 1, floor) == (-floor, floor)
+    # crossings in bins 0 and 31 keep the ends under any floor
+    ends = counts_of([-127] * 17 + [127] * 17)
+    assert dm.cell_thresholds(ends, 16, EDGES) == (-128, 127)
+    assert floored_table([-127] * 17 + [127] * 17, 16, 64)[1] == (-128, 127)
+
+
+def check_floor_segments():
+    # the same cell in every segment, one floor at a time
+    histogram = dm.new_histogram()
+    for segment in range(dm.SEGMENTS):
+        histogram[segment][4] = counts_of([-1, 0, 1] * 10)
+    for segment, floor in enumerate(make_cases.SEGMENT_FLOORS):
+        floors = [0] * dm.SEGMENTS
+        floors[segment] = floor
+        table = dm.tile_thresholds(histogram, [4] * 4, EDGES, 16, floors)
+        for other in range(dm.SEGMENTS):
+            expected = (-floor, floor) if other == segment else (-1, 1)
+            assert table[other * 16 + 4] == expected
+
+    for segment, floor in enumerate(make_cases.SEGMENT_FLOORS):
+        beats, edges, allowances, _, floors = make_cases.floor_segment_case(16, segment)
+        assert floors == tuple(floor if other == segment else 0 for other in range(4))
+        table = dm.run(beats, edges, allowances, floors=floors).tables[0]
+        for other in range(dm.SEGMENTS):
+            # cells at gray bins 4, 11, 6, 10, 5 and 8 of the case
+            own = make_cases.SEGMENT_FLOORS[other]
+            outer = (28, 34, 80, 100)[other]
+            quiet = floor if other == segment else 1
+            assert [table[other * 16 + gray] for gray in (4, 11, 6, 10, 5, 8)] == \
+                [(-quiet, quiet), (-own, own), (-outer, outer), (-outer, quiet),
+                 (-quiet, outer), (-128, 127)]
+
+    beats, edges, allowances, _, floors = make_cases.floor_unordered_case(16)
+    table = dm.run(beats, edges, allowances, floors=floors).tables[0]
+    assert [table[segment * 16 + 3] for segment in range(4)] == \
+        [(-127, 127), (-3, 3), (5, -7), (5, -7)]
+    assert [table[segment * 16 + 8] for segment in range(4)] == [(-128, 127)] * 4
+    assert [table[segment * 16 + 13] for segment in range(4)] == \
+        [(-127, 127), (-3, 3), (-1, 1), (-1, 1)]
+
+
+def check_floor_workload():
+    image = wl.patterned_die()
+    for floor, noise, defects in ((0, 1995, 468), (wl.WORKLOAD_FLOOR, 1, 457)):
+        figures = floor_figures.total(floor_figures.figures(image, floor))
+        assert (figures["noise_flagged"], figures["defect_flagged"], figures["defect"]) == \
+            (noise, defects, 557)
+
+
 def check_saturation():
     histogram = dm.new_histogram()
     dm.add_votes(histogram, [((2, 5, 25), 4)] * 4096)
@@ -97,7 +233,8 @@
 
 def check_bad_input():
     for bad in ({"gray_bins": 17}, {"edges": EDGES[:-1] + [128]},
-                {"allowances": (16, 16, 16, 1 << 16)}):
+                {"allowances": (16, 16, 16, 1 << 16)}, {"floors": (0, 0, 128, 0)},
+                {"floors": (-1, 0, 0, 0)}, {"floors": (0, 0, 0)}):
         try:
             dm.run([0] * 4, **bad)
         except ValueError:
@@ -112,8 +249,10 @@
 
 
 if __name__ == "__main__":
-    checks = [check_bins, check_worked_example, check_search_ends, check_saturation,
-              check_beat_formats, check_cases, check_skew, check_bad_input]
+    checks = [check_bins, check_worked_example, check_search_ends, check_floor_worked_example,
+              check_floor_zero, check_floor_max, check_floor_signed_ends, check_floor_segments,
+              check_floor_workload, check_saturation, check_beat_formats, check_cases,
+              check_skew, check_bad_input]
     for check in checks:
         check()
         print(f"pass {check.__name__}")
diff -ruN a/model/workload.py b/model/workload.py
--- a/model/workload.py	2026-12-21 02:30:24.031345781 +0000
+++ b/model/workload.py	2026-12-21 02:32:29.496152954 +0000
@@ -9,6 +9,8 @@
 WORKLOAD_TILES = 8
 WORKLOAD_SEED = 20261
 WORKLOAD_ALLOWANCES = (4, 8, 16, 16)
+# Smallest floor at or above four standard deviations of the difference noise
+WORKLOAD_FLOOR = 9
 NOISE_SIGMA = 1.5
 DEFECTS_PER_TILE = 24
 
@@ -108,12 +110,19 @@
 
 
 class Image:
-    def __init__(self, name, test, reference, segment, pattern=None):
+    def __init__(self, name, test, reference, segment, pattern=None, defects=()):
         self.name = name
         self.test = test
         self.reference = reference
         self.segment = segment
         self.pattern = reference if pattern is None else pattern
+        self.defects = list(defects)
+
+    def defect_mask(self):
+        mask = np.zeros(self.test.shape, dtype=bool)
+        for y, x, height, width, _ in self.defects:
+            mask[y:y + height, x:x + width] = True
+        return mask
 
     def beats(self):
         words = []
@@ -135,8 +144,8 @@
     sharp, segment = sharp_pattern(tiles * LINES_PER_TILE)
     pattern = blurred(sharp)
     test, reference = add_noise(pattern, rng, sigma)
-    add_defects(test, rng)
-    return Image("workload", test, reference, segment, pattern)
+    sites = add_defects(test, rng)
+    return Image("workload", test, reference, segment, pattern, sites)
 
 
 # Directed images of the throughput study
