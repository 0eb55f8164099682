# Sustained workload and directed images for the throughput study and the testbench

import numpy as np

import dhc_model as dm

WIDTH = 1024
LINES_PER_TILE = dm.TILE_BEATS * dm.PIXELS_PER_BEAT // WIDTH
WORKLOAD_TILES = 8
WORKLOAD_SEED = 20261
WORKLOAD_ALLOWANCES = (4, 8, 16, 16)
NOISE_SIGMA = 1.5
DEFECTS_PER_TILE = 24

SEGMENT_WIDTH = WIDTH // dm.SEGMENTS
PAD_PERIOD = 16
PAD_LINES = 10
STRAP_PERIOD = 32
STRAP_LINES = 4


def level(gray_bin):
    return 16 * gray_bin + 8


# Die pattern
#
# Each segment owns a 256-pixel column band. A band repeats its feature list
# along the line from its left edge. A pad feature is drawn only on the first
# PAD_LINES lines of every PAD_PERIOD, and shows the band's space elsewhere.
# Straps are full-width horizontal lines on the last STRAP_LINES lines of
# every STRAP_PERIOD.

SEGMENT_PATTERNS = [
    {"space": 4, "strap": 2,
     "features": [(5, 12, False), (6, 4, False), (5, 12, False), (7, 4, False),
                  (20, 12, True), (9, 4, False)]},
    {"space": 1, "strap": 0,
     "features": [(7, 9, False), (9, 1, False), (7, 9, False), (11, 1, False),
                  (20, 13, True), (13, 1, False)]},
    {"space": 3, "strap": 5,
     "features": [(32, 15, True), (16, 3, False), (4, 11, False),
                  (6, 3, False), (4, 11, False), (16, 3, False)]},
    {"space": 6, "strap": 8,
     "features": [(13, 14, False), (27, 6, False), (8, 10, False),
                  (24, 6, False), (30, 14, True), (19, 6, False)]},
]


def sharp_pattern(lines):
    gray = np.zeros((lines, WIDTH), dtype=np.int32)
    segment = np.zeros((lines, WIDTH), dtype=np.int32)
    for seg, pattern in enumerate(SEGMENT_PATTERNS):
        columns = []
        while len(columns) < SEGMENT_WIDTH:
            for width, gray_bin, pad in pattern["features"]:
                columns.extend([(gray_bin, pad)] * width)
        columns = columns[:SEGMENT_WIDTH]
        for y in range(lines):
            pad_line = y % PAD_PERIOD < PAD_LINES
            strap_line = y % STRAP_PERIOD >= STRAP_PERIOD - STRAP_LINES
            for x, (gray_bin, pad) in enumerate(columns):
                if strap_line:
                    value = level(pattern["strap"])
                elif pad and not pad_line:
                    value = level(pattern["space"])
                else:
                    value = level(gray_bin)
                gray[y, SEGMENT_WIDTH * seg + x] = value
        segment[:, SEGMENT_WIDTH * seg:SEGMENT_WIDTH * (seg + 1)] = seg
    return gray, segment


def blurred(sharp):
    # One transition pixel at every feature edge, the mean of both sides
    out = sharp.copy()
    across = sharp[:, 1:] != sharp[:, :-1]
    out[:, 1:][across] = (sharp[:, 1:][across] + sharp[:, :-1][across]) // 2
    done = np.zeros(sharp.shape, dtype=bool)
    done[:, 1:] = across
    down = (sharp[1:, :] != sharp[:-1, :]) & ~done[1:, :]
    out[1:, :][down] = (sharp[1:, :][down] + sharp[:-1, :][down]) // 2
    return out


def add_noise(pattern, rng, sigma=NOISE_SIGMA):
    reference = pattern + np.rint(rng.normal(0.0, sigma, pattern.shape))
    test = pattern + np.rint(rng.normal(0.0, sigma, pattern.shape))
    return (np.clip(test, 0, 255).astype(np.int32),
            np.clip(reference, 0, 255).astype(np.int32))


def add_defects(test, rng, per_tile=DEFECTS_PER_TILE):
    lines = test.shape[0]
    sites = []
    for tile in range(lines // LINES_PER_TILE):
        for index in range(per_tile):
            sign = 1 if index % 2 else -1
            amplitude = sign * int(rng.integers(25, 91))
            height = int(rng.integers(1, 3))
            width = int(rng.integers(1, 4))
            y = tile * LINES_PER_TILE + int(rng.integers(0, LINES_PER_TILE - height + 1))
            x = int(rng.integers(0, WIDTH - width + 1))
            test[y:y + height, x:x + width] += amplitude
            sites.append((y, x, height, width, amplitude))
    np.clip(test, 0, 255, out=test)
    return sites


class Image:
    def __init__(self, name, test, reference, segment, pattern=None):
        self.name = name
        self.test = test
        self.reference = reference
        self.segment = segment
        self.pattern = reference if pattern is None else pattern

    def beats(self):
        words = []
        lines, width = self.test.shape
        for y in range(lines):
            for x in range(0, width, dm.PIXELS_PER_BEAT):
                words.append(dm.pack_input_beat(
                    [(int(self.test[y, x + lane]), int(self.reference[y, x + lane]),
                      int(self.segment[y, x + lane]))
                     for lane in range(dm.PIXELS_PER_BEAT)]))
        return words

    def tiles(self):
        return self.test.size // (dm.TILE_BEATS * dm.PIXELS_PER_BEAT)


def patterned_die(tiles=WORKLOAD_TILES, seed=WORKLOAD_SEED, sigma=NOISE_SIGMA):
    rng = np.random.default_rng(seed)
    sharp, segment = sharp_pattern(tiles * LINES_PER_TILE)
    pattern = blurred(sharp)
    test, reference = add_noise(pattern, rng, sigma)
    add_defects(test, rng)
    return Image("workload", test, reference, segment, pattern)


# Directed images of the throughput study

def line_space_columns(line_gray, space_gray, line_segment, space_segment,
                       widths, phase=0):
    gray = []
    segment = []
    position = 0
    while len(gray) < WIDTH + phase:
        line_width, space_width = widths[position % len(widths)]
        gray += [line_gray] * line_width + [space_gray] * space_width
        segment += [line_segment] * line_width + [space_segment] * space_width
        position += 1
    return gray[phase:phase + WIDTH], segment[phase:phase + WIDTH]


def directed(name, columns, tiles, seed):
    rng = np.random.default_rng(seed)
    lines = tiles * LINES_PER_TILE
    gray, segment = columns
    pattern = np.tile(np.array(gray, dtype=np.int32), (lines, 1))
    segment = np.tile(np.array(segment, dtype=np.int32), (lines, 1))
    test, reference = add_noise(pattern, rng)
    return Image(name, test, reference, segment, pattern)


DIRECTED_WIDTHS = [(2, 6), (3, 5), (4, 4), (5, 3), (6, 2), (3, 3), (4, 6), (5, 5)]


def gray_bins_apart(tiles=2, seed=11):
    # Lines at gray bin 3 on spaces at gray bin 11, one segment
    return directed("gray bins 8 apart",
                    line_space_columns(level(3), level(11), 0, 0, DIRECTED_WIDTHS),
                    tiles, seed)


def one_gray_two_segments(tiles=2, seed=12):
    # Lines and spaces of one gray (bin 7), told apart only by segment
    return directed("one gray in two segments",
                    line_space_columns(level(7), level(7), 1, 2, DIRECTED_WIDTHS),
                    tiles, seed)


def edge_beat(tiles=2, seed=13):
    """Every beat straddles an edge between gray bins 12 and 3.

    Lines and spaces are 4 pixels wide with edges in the middle of each beat.
    The line pixels sit at +2 or +3 (bin 16) and the space pixels at +4 or +5
    (bin 17), which share bank 4 under the reset skew.
    """
    rng = np.random.default_rng(seed)
    lines = tiles * LINES_PER_TILE
    gray, segment = line_space_columns(level(12), level(3), 0, 0, [(4, 4)], phase=2)
    reference = np.tile(np.array(gray, dtype=np.int32), (lines, 1))
    segment = np.tile(np.array(segment, dtype=np.int32), (lines, 1))
    line_pixel = reference == level(12)
    offset = np.where(line_pixel, 2, 4) + rng.integers(0, 2, reference.shape)
    return Image("DR-11 edge beat", reference + offset, reference, segment)


def directed_images():
    return [gray_bins_apart(), one_gray_two_segments(), edge_beat()]


# Skew offsets

def edge_pixels(image, gray_bins=16):
    """Pixel pairs of the pattern that meet across a feature edge along a line.

    Only edges crossed along a line are counted, since pixels that meet only
    from one line to the next never share a beat.
    """
    cell = image.segment * 16 + image.pattern * gray_bins // 256
    left = cell[:, :-1].ravel()
    right = cell[:, 1:].ravel()
    differ = left != right
    pairs = {}
    for a, b in zip(left[differ].tolist(), right[differ].tolist()):
        key = (min(a, b), max(a, b))
        pairs[key] = pairs.get(key, 0) + 1
    return pairs


def circular_distance(a, b):
    step = (a - b) % 8
    return min(step, 8 - step)


def skew_by_edge_rule(image, gray_bins=16):
    """The rule of the interface document, applied to the image's pattern.

    Pairs are taken by falling edge pixel count. A pair already 3 to 5 apart is
    kept. Otherwise the cell not yet set by a heavier edge moves to 4 from the
    other, and where neither is set the cell with fewer pixels moves. Both
    cells count as set from then on, so a lighter edge never undoes a heavier.
    """
    offsets = {cell: (cell % 16) % 8 for cell in range(dm.CELLS)}
    cells = image.segment * 16 + image.pattern * gray_bins // 256
    population = np.bincount(cells.ravel(), minlength=dm.CELLS)
    settled = set()
    pairs = sorted(edge_pixels(image, gray_bins).items(), key=lambda item: (-item[1], item[0]))
    for (a, b), _ in pairs:
        if circular_distance(offsets[a], offsets[b]) < 3:
            if a in settled and b in settled:
                continue
            if a in settled:
                mover, anchor = b, a
            elif b in settled:
                mover, anchor = a, b
            elif population[a] < population[b]:
                mover, anchor = a, b
            else:
                mover, anchor = b, a
            offsets[mover] = (offsets[anchor] + 4) % 8
        settled.update((a, b))
    return table_from_offsets(offsets, gray_bins)


def table_from_offsets(offsets, gray_bins=16):
    return [[offsets[segment * 16 + gray] if gray < gray_bins else 0
             for gray in range(16)] for segment in range(dm.SEGMENTS)]


# Collision weight of two cells in one beat by the circular distance of their
# offsets, in percent, for the workload's difference noise on the reset edges
DISTANCE_COST = [35, 22, 8, 2, 1]


def beat_pairs(image, gray_bins=16):
    """Beats of the pattern that hold pixels of both cells of a pair."""
    cell = image.segment * 16 + image.pattern * gray_bins // 256
    lanes = cell.reshape(-1, dm.PIXELS_PER_BEAT)
    pairs = {}
    rows, counts = np.unique(lanes, axis=0, return_counts=True)
    for row, count in zip(rows.tolist(), counts.tolist()):
        present = sorted(set(row))
        for i, a in enumerate(present):
            for b in present[i + 1:]:
                pairs[(a, b)] = pairs.get((a, b), 0) + count
    return pairs


def skew_by_beat_rule(image, gray_bins=16, sweeps=8):
    """Offsets that keep cells sharing beats far apart, weighted by beat count.

    Cells are placed in order of falling beat weight, each at the offset with
    the least weighted cost against the cells already placed (ties keep the
    reset value, then the lowest offset). Sweeps then move single cells while
    that lowers the total cost.
    """
    pairs = beat_pairs(image, gray_bins)
    neighbours = {}
    for (a, b), weight in pairs.items():
        neighbours.setdefault(a, {})[b] = weight
        neighbours.setdefault(b, {})[a] = weight
    offsets = {cell: (cell % 16) % 8 for cell in range(dm.CELLS)}

    def cost(cell, offset, placed):
        return sum(weight * DISTANCE_COST[circular_distance(offset, offsets[other])]
                   for other, weight in neighbours.get(cell, {}).items() if other in placed)

    def best(cell, placed):
        choices = [(cost(cell, offset, placed), offset != (cell % 16) % 8, offset)
                   for offset in range(8)]
        return min(choices)[2]

    order = sorted(neighbours, key=lambda cell: (-sum(neighbours[cell].values()), cell))
    placed = set()
    for cell in order:
        offsets[cell] = best(cell, placed)
        placed.add(cell)
    for _ in range(sweeps):
        moved = False
        for cell in order:
            choice = best(cell, placed - {cell})
            if cost(cell, choice, placed) < cost(cell, offsets[cell], placed):
                offsets[cell] = choice
                moved = True
        if not moved:
            break
    return table_from_offsets(offsets, gray_bins)
