# Bit-exact reference model of the Seamark-DHC data path

TILE_BEATS = 4096
PIXELS_PER_BEAT = 4
COUNT_MAX = 16383
GRAY_BINS_MIN = 12
GRAY_BINS_MAX = 16
SEGMENTS = 4
CELLS = SEGMENTS * 16
DIFF_BINS = 32

RESET_EDGES = [-100, -80, -64, -52, -42, -34, -28, -22, -17, -13, -10, -7,
               -5, -3, -1, 2, 4, 6, 8, 11, 14, 18, 23, 29, 35, 43, 53, 65,
               81, 101, 127]
RESET_ALLOWANCE = 16

CLASS_NONE = 0
CLASS_DARK = 1
CLASS_BRIGHT = 2
EXCESS_MAX = 63


def signed8(value):
    return ((value + 128) & 0xFF) - 128


def check_config(edges, allowances, gray_bins):
    if not GRAY_BINS_MIN <= gray_bins <= GRAY_BINS_MAX:
        raise ValueError(f"GRAY_BINS {gray_bins} outside 12 to 16")
    if len(edges) != DIFF_BINS - 1:
        raise ValueError(f"{len(edges)} edges, expected 31")
    for edge in edges:
        if not -128 <= edge <= 127:
            raise ValueError(f"edge {edge} is not an 8-bit signed value")
    if len(allowances) != SEGMENTS:
        raise ValueError(f"{len(allowances)} allowances, expected 4")
    for allowance in allowances:
        if not 0 <= allowance <= 0xFFFF:
            raise ValueError(f"allowance {allowance} is not a 16-bit value")


def default_skew(gray_bins=16):
    return [[gray % 8 if gray < gray_bins else 0 for gray in range(16)]
            for _ in range(SEGMENTS)]


# Pixel arithmetic

def difference(test, reference):
    return max(-127, min(127, test - reference))


def gray_bin(reference, gray_bins):
    return reference * gray_bins // 256


def diff_bin(diff, edges):
    return sum(1 for edge in edges if edge <= diff)


def zero_bin(edges):
    return diff_bin(0, edges)


def bank_of(segment, gray, dbin, skew):
    return ((dbin & 7) + skew[segment][gray]) & 7


# Beat packing

def pack_input_beat(pixels):
    word = 0
    for lane, (test, reference, segment) in enumerate(pixels):
        field = (test & 0xFF) | (reference & 0xFF) << 8 | (segment & 3) << 16
        word |= field << (18 * lane)
    return word


def unpack_input_beat(word):
    pixels = []
    for lane in range(PIXELS_PER_BEAT):
        field = word >> (18 * lane) & 0x3FFFF
        pixels.append((field & 0xFF, field >> 8 & 0xFF, field >> 16 & 3))
    return pixels


def pack_diff_beat(pixels):
    word = 0
    for lane, (diff, gray, segment) in enumerate(pixels):
        field = (diff & 0xFF) | (gray & 0xF) << 8 | (segment & 3) << 12
        word |= field << (14 * lane)
    return word


def unpack_diff_beat(word):
    pixels = []
    for lane in range(PIXELS_PER_BEAT):
        field = word >> (14 * lane) & 0x3FFF
        pixels.append((signed8(field & 0xFF), field >> 8 & 0xF, field >> 12 & 3))
    return pixels


def pack_defect_beat(results):
    word = 0
    for lane, (klass, excess) in enumerate(results):
        word |= ((klass & 3) | (excess & 0x3F) << 2) << (8 * lane)
    return word


# Difference unit

def diff_beat(word, edges, gray_bins):
    out = []
    for test, reference, segment in unpack_input_beat(word):
        diff = difference(test, reference)
        out.append((diff, gray_bin(reference, gray_bins), segment,
                    diff_bin(diff, edges)))
    return out


def beat_keys(word, edges, gray_bins):
    return [(segment, gray, dbin)
            for _, gray, segment, dbin in diff_beat(word, edges, gray_bins)]


def coalesce(keys):
    votes = {}
    for key in keys:
        votes[key] = votes.get(key, 0) + 1
    return list(votes.items())


# Histogram and thresholds

def new_histogram():
    return [[[0] * DIFF_BINS for _ in range(16)] for _ in range(SEGMENTS)]


def add_votes(histogram, votes):
    for (segment, gray, dbin), count in votes:
        cell = histogram[segment][gray]
        cell[dbin] = min(COUNT_MAX, cell[dbin] + count)


def cell_thresholds(counts, allowance, edges):
    zero = zero_bin(edges)
    extended = [-128] + list(edges) + [128]

    dark_bin = zero
    running = 0
    for k in range(zero + 1):
        running += counts[k]
        if running > allowance:
            dark_bin = k
            break

    bright_bin = zero
    running = 0
    for k in range(DIFF_BINS - 1, zero - 1, -1):
        running += counts[k]
        if running > allowance:
            bright_bin = k
            break

    # extended[i + 1] is e[i], so e[-1] and e[31] sit at both ends
    dark = signed8(extended[dark_bin])
    bright = signed8(extended[bright_bin + 1] - 1)
    return dark, bright


def tile_thresholds(histogram, allowances, edges, gray_bins):
    table = []
    for segment in range(SEGMENTS):
        for gray in range(16):
            if gray >= gray_bins:
                table.append((-128, 127))
                continue
            table.append(cell_thresholds(histogram[segment][gray],
                                         allowances[segment], edges))
    return table


# Classifier

def classify(diff, gray, segment, table, gray_bins):
    if gray >= gray_bins:
        return CLASS_NONE, 0
    dark, bright = table[segment * 16 + gray]
    if diff < dark:
        return CLASS_DARK, min(dark - diff, EXCESS_MAX)
    if diff > bright:
        return CLASS_BRIGHT, min(diff - bright, EXCESS_MAX)
    return CLASS_NONE, 0


def classify_beat(word, table, gray_bins):
    return pack_defect_beat([classify(diff, gray, segment, table, gray_bins)
                             for diff, gray, segment in unpack_diff_beat(word)])


# Whole stream

class Result:
    def __init__(self):
        self.dfo = []
        self.tables = []
        self.defects = []
        self.histograms = []


def run(beats, edges=RESET_EDGES, allowances=(RESET_ALLOWANCE,) * 4,
        gray_bins=16):
    """Input beats in, outgoing beats, tables and defect beats out.

    The returning stream is the outgoing stream unchanged. Only whole tiles
    get a table, so the defect beats of a trailing partial tile are left out.
    """
    check_config(edges, allowances, gray_bins)
    result = Result()
    histogram = new_histogram()
    for index, word in enumerate(beats):
        if not 0 <= word < 1 << 72:
            raise ValueError(f"beat {index} is not a 72-bit value")
        pixels = diff_beat(word, edges, gray_bins)
        result.dfo.append(pack_diff_beat([(d, g, s) for d, g, s, _ in pixels]))
        add_votes(histogram, coalesce([(s, g, b) for _, g, s, b in pixels]))
        if index % TILE_BEATS == TILE_BEATS - 1:
            result.histograms.append(histogram)
            result.tables.append(tile_thresholds(histogram, allowances, edges,
                                                 gray_bins))
            histogram = new_histogram()

    for index, word in enumerate(result.dfo):
        tile = index // TILE_BEATS
        if tile >= len(result.tables):
            break
        result.defects.append(classify_beat(word, result.tables[tile],
                                            gray_bins))
    return result
