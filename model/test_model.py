# Self-checks of the reference model: python3 model/test_model.py

import dhc_model as dm
import make_cases
import workload as wl

EDGES = dm.RESET_EDGES


def counts_of(diffs, edges=EDGES):
    counts = [0] * dm.DIFF_BINS
    for diff in diffs:
        counts[dm.diff_bin(diff, edges)] += 1
    return counts


def check_bins():
    assert dm.zero_bin(EDGES) == 15
    assert [dm.diff_bin(d, EDGES) for d in (-127, -101, -100, -2, -1, 1, 2, 126, 127)] == \
        [0, 0, 1, 14, 15, 15, 16, 30, 31]
    assert dm.difference(0, 255) == -127 and dm.difference(255, 0) == 127
    assert dm.gray_bin(255, 16) == 15 and dm.gray_bin(255, 12) == 11
    assert dm.gray_bin(21, 12) == 0 and dm.gray_bin(22, 12) == 1


def check_worked_example():
    counts = counts_of([-2, 0, 3])
    assert dm.cell_thresholds(counts, 2, EDGES) == (-1, 1)
    assert dm.cell_thresholds(counts, 0, EDGES) == (-3, 3)
    table = [(-1, 1)] * dm.CELLS
    assert dm.classify(-2, 0, 0, table, 16) == (dm.CLASS_DARK, 1)
    assert dm.classify(3, 0, 0, table, 16) == (dm.CLASS_BRIGHT, 2)
    assert dm.classify(0, 0, 0, table, 16) == (dm.CLASS_NONE, 0)


def check_search_ends():
    # crossings in bins 0 and 31 give the ends of the range
    assert dm.cell_thresholds(counts_of([-127] * 17 + [127] * 17), 16, EDGES) == (-128, 127)
    # exactly at the allowance does not cross
    assert dm.cell_thresholds(counts_of([-30] * 16 + [-10] * 5), 16, EDGES)[0] == -10
    assert dm.cell_thresholds(counts_of([-30] * 17), 16, EDGES)[0] == -34
    # an empty cell falls back to the zero bin's edges
    assert dm.cell_thresholds([0] * 32, 65535, EDGES) == (-1, 1)
    # a falling table: e[kb] - 1 wraps modulo 256
    falling = [-128] * 31
    assert dm.zero_bin(falling) == 31
    assert dm.cell_thresholds([0] * 32, 0, falling) == (-128, 127)


def check_saturation():
    histogram = dm.new_histogram()
    dm.add_votes(histogram, [((2, 5, 25), 4)] * 4096)
    assert histogram[2][5][25] == dm.COUNT_MAX


def check_beat_formats():
    pixels = [(200, 56, 3), (0, 255, 0), (255, 0, 1), (7, 7, 2)]
    assert dm.unpack_input_beat(dm.pack_input_beat(pixels)) == pixels
    diffs = [(-127, 15, 3), (127, 0, 0), (-128, 9, 1), (0, 3, 2)]
    assert dm.unpack_diff_beat(dm.pack_diff_beat(diffs)) == diffs
    assert dm.pack_defect_beat([(1, 63), (2, 1), (0, 0), (2, 63)]) == 0xFE0006FD


def check_cases():
    beats, edges, allowances, _ = make_cases.late_tail_case(16)
    result = dm.run(beats, edges, allowances)
    last = dm.unpack_diff_beat(result.dfo[dm.TILE_BEATS - 1])
    assert all(diff == -70 for diff, _, _ in last)
    assert result.defects[dm.TILE_BEATS - 1] == dm.pack_defect_beat([(dm.CLASS_DARK, 63)] * 4)

    beats, edges, allowances, _ = make_cases.thresholds_case(16)
    result = dm.run(beats, edges, allowances)
    assert result.tables[0][0 * 16 + 1] == (-3, 3)
    assert result.tables[0][1 * 16 + 1] == (-1, 1)
    assert result.tables[0][1 * 16 + 6] == (-1, 1)
    assert result.tables[0][2 * 16 + 8] == (-128, 127)
    assert result.tables[0][2 * 16 + 9][0] == -100
    assert result.tables[0][2 * 16 + 7][1] == 126
    assert result.tables[0][2 * 16 + 3] == (-10, 34)
    assert result.tables[0][3 * 16 + 5] == (-1, 1)
    assert result.histograms[1][2][5][25] == dm.COUNT_MAX
    assert result.tables[1][2 * 16 + 5] == (-1, 42)

    beats, edges, allowances, _ = make_cases.table_swap_case(16)
    result = dm.run(beats, edges, allowances)
    probe = [word & 3 for word in (result.defects[4095], result.defects[4096],
                                   result.defects[8191], result.defects[8192])]
    assert probe == [0, 2, 2, 0]


def check_skew():
    image = wl.edge_beat(tiles=1)
    skew = wl.skew_by_edge_rule(image)
    assert (skew[0][12] - skew[0][3]) % 8 == 4
    assert dm.default_skew(12)[0][12:] == [0, 0, 0, 0]


def check_bad_input():
    for bad in ({"gray_bins": 17}, {"edges": EDGES[:-1] + [128]},
                {"allowances": (16, 16, 16, 1 << 16)}):
        try:
            dm.run([0] * 4, **bad)
        except ValueError:
            continue
        raise AssertionError(f"model took a bad configuration: {bad}")
    try:
        dm.run([1 << 72])
    except ValueError:
        pass
    else:
        raise AssertionError("model took a beat wider than 72 bits")


if __name__ == "__main__":
    checks = [check_bins, check_worked_example, check_search_ends, check_saturation,
              check_beat_formats, check_cases, check_skew, check_bad_input]
    for check in checks:
        check()
        print(f"pass {check.__name__}")
    print(f"{len(checks)} checks passed")
