#!/usr/bin/env python3
# Writes the testbench cases: python3 model/make_cases.py tests/cases

import argparse
import filecmp
import os
import shutil
import sys
import tempfile

import numpy as np

import dhc_model as dm
import workload as wl

TILE_PIXELS = dm.TILE_BEATS * dm.PIXELS_PER_BEAT


# Hex files

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, beats, edges, allowances, skew, gray_bins):
    os.makedirs(folder, exist_ok=True)
    result = dm.run(beats, edges, allowances, gray_bins)
    write_lines(os.path.join(folder, "edges.hex"), [edge & 0xFF for edge in edges], 2)
    write_lines(os.path.join(folder, "allow.hex"), allowances, 4)
    write_lines(os.path.join(folder, "skew.hex"),
                [skew[segment][gray] if gray < gray_bins else 0
                 for segment in range(dm.SEGMENTS) for gray in range(16)], 1)
    write_lines(os.path.join(folder, "count.hex"), [len(beats)], 8)
    write_lines(os.path.join(folder, "pix.hex"), beats, 18)
    write_lines(os.path.join(folder, "dfo.hex"), result.dfo, 14)
    write_lines(os.path.join(folder, "def.hex"), result.defects, 8)
    write_lines(os.path.join(folder, "thr.hex"),
                [(bright & 0xFF) << 8 | (dark & 0xFF)
                 for table in result.tables for dark, bright in table], 4)
    return result


# Pixels given by difference

def pixel(diff, reference, segment):
    test = reference + diff
    if not 0 <= test <= 255:
        raise ValueError(f"difference {diff} not reachable from reference {reference}")
    return test, reference, segment


def beats_of(pixels):
    if len(pixels) % dm.PIXELS_PER_BEAT:
        raise ValueError("pixel count is not a whole number of beats")
    return [dm.pack_input_beat(pixels[i:i + dm.PIXELS_PER_BEAT])
            for i in range(0, len(pixels), dm.PIXELS_PER_BEAT)]


def scatter(special, filler, rng):
    """Special pixels at random places in a tile of filler pixels."""
    tile = list(filler[:TILE_PIXELS - len(special)])
    places = sorted(rng.choice(TILE_PIXELS, size=len(special), replace=False).tolist())
    for place, item in zip(places, special):
        tile.insert(place, item)
    return tile


def noise_cloud(count, reference, segment, rng, sigma=2.1):
    return [pixel(int(diff), reference, segment)
            for diff in np.rint(rng.normal(0.0, sigma, count)).astype(int)]


# Cases

def workload_case(gray_bins, skew_rule):
    image = wl.patterned_die()
    skew = (wl.skew_by_beat_rule if skew_rule == "beat" else wl.skew_by_edge_rule)(image, gray_bins)
    return image.beats(), list(dm.RESET_EDGES), list(wl.WORKLOAD_ALLOWANCES), skew


def conflicts_case(gray_bins):
    half = wl.LINES_PER_TILE // 2
    edge = wl.edge_beat(tiles=1)
    apart = wl.gray_bins_apart(tiles=1)
    segments = wl.one_gray_two_segments(tiles=1)
    parts = [(edge, slice(0, half)), (apart, slice(half, None)), (segments, slice(None))]
    image = wl.Image("conflicts",
                     np.vstack([img.test[rows] for img, rows in parts]),
                     np.vstack([img.reference[rows] for img, rows in parts]),
                     np.vstack([img.segment[rows] for img, rows in parts]),
                     np.vstack([img.pattern[rows] for img, rows in parts]))
    skew = wl.skew_by_edge_rule(image, gray_bins)
    return image.beats(), list(dm.RESET_EDGES), [16] * 4, skew


def thresholds_case(gray_bins):
    """Cells of the threshold rule's corner cases, allowances 0, 2, 16 and 65,535."""
    rng = np.random.default_rng(6)
    ref = wl.level
    special = []

    # worked example at allowances 0 and 2
    for segment in (0, 1):
        special += [pixel(diff, ref(1), segment) for diff in (-2, 0, 3)]

    # two-pixel cell below the allowance
    special += [pixel(-50, ref(6), 1), pixel(60, ref(6), 1)]

    # crossings in bins 0 and 31
    special += [pixel(-127, 128, 2)] * 17 + [pixel(127, 128, 2)] * 17
    special += [pixel(-101, 128, 2)] * 3

    # bin 0 and bin 31 exactly at the allowance, crossing one bin in
    special += [pixel(-110, ref(9), 2)] * 16 + [pixel(-90, ref(9), 2)] * 3
    special += [pixel(127, ref(7), 2)] * 16 + [pixel(110, ref(7), 2)] * 2

    # exactly at the allowance in the middle, and one over it
    special += [pixel(-30, ref(3), 2)] * 16 + [pixel(-10, ref(3), 2)] * 5
    special += [pixel(30, ref(3), 2)] * 17

    # allowance never reached
    special += [pixel(-60, ref(5), 3)] * 200 + [pixel(70, ref(5), 3)] * 200
    special += [pixel(diff, ref(5), 3) for diff in (-1, 0, 1)] * 20

    # no tail allowed
    special += noise_cloud(2000, ref(4), 0, rng)

    filler = noise_cloud(TILE_PIXELS, ref(12), 2, rng)
    order = rng.permutation(len(special))
    tile0 = scatter([special[i] for i in order], filler, rng)

    # every pixel in one bin, so the count saturates at 16,383
    tile1 = [pixel(40, ref(5), 2)] * TILE_PIXELS
    return beats_of(tile0 + tile1), list(dm.RESET_EDGES), [0, 2, 16, 65535], dm.default_skew(gray_bins)


def table_swap_case(gray_bins):
    """Wide, narrow and wide noise in one cell, with probe pixels at +-20 by each tile edge."""
    rng = np.random.default_rng(7)
    reference = wl.level(6)
    probe = [pixel(20, reference, 0), pixel(-20, reference, 0)] * 2
    tiles = []
    for wide in (True, False, True):
        if wide:
            diffs = rng.integers(-40, 41, TILE_PIXELS)
        else:
            diffs = np.clip(np.rint(rng.normal(0.0, 1.0, TILE_PIXELS)), -2, 2).astype(int)
        tile = [pixel(int(diff), reference, 0) for diff in diffs]
        tile[:4] = probe
        tile[-4:] = probe
        tiles += tile
    return beats_of(tiles), list(dm.RESET_EDGES), [16] * 4, dm.default_skew(gray_bins)


def late_tail_case(gray_bins):
    """400 pixels at +4 to +10 and 5 at -70 in one cell, at the end of each tile."""
    rng = np.random.default_rng(8)
    reference = wl.level(7)
    pixels = []
    for _ in range(2):
        good = [pixel(int(diff), reference, 0) for diff in rng.integers(4, 11, 400)]
        defects = [pixel(-70, reference, 0)] * 5
        filler = [pixel(int(diff), wl.level(2), 1)
                  for diff in rng.integers(-1, 2, TILE_PIXELS - 405)]
        pixels += filler + good + defects
    return beats_of(pixels), list(dm.RESET_EDGES), [16] * 4, dm.default_skew(gray_bins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--gray-bins", type=int, default=16)
    parser.add_argument("--skew-rule", choices=("edge", "beat"), default="beat",
                        help="rule that sets the workload's skew table")
    parser.add_argument("--check", action="store_true",
                        help="build into a scratch folder and compare with FOLDER")
    args = parser.parse_args()
    target = tempfile.mkdtemp() if args.check else args.folder

    cases = {
        "workload": workload_case(args.gray_bins, args.skew_rule),
        "conflicts": conflicts_case(args.gray_bins),
        "thresholds": thresholds_case(args.gray_bins),
        "table_swap": table_swap_case(args.gray_bins),
        "late_tail": late_tail_case(args.gray_bins),
    }
    for name, (beats, edges, allowances, skew) in cases.items():
        if len(beats) % dm.TILE_BEATS:
            raise ValueError(f"{name}: {len(beats)} beats is not whole tiles")
        result = write_case(os.path.join(target, name), beats, edges, allowances,
                            skew, args.gray_bins)
        flagged = sum(1 for word in result.defects for lane in range(4)
                      if word >> (8 * lane) & 3)
        print(f"{name}: {len(beats)} beats, {len(result.tables)} tiles, "
              f"{flagged} flagged pixels")

    if args.check:
        stale = [os.path.join(name, entry)
                 for name in cases
                 for entry in sorted(os.listdir(os.path.join(target, name)))
                 if not filecmp.cmp(os.path.join(target, name, entry),
                                    os.path.join(args.folder, name, entry), shallow=False)]
        shutil.rmtree(target)
        if stale:
            sys.exit("cases differ from the generator: " + ", ".join(stale))
        print("cases match the generator")


if __name__ == "__main__":
    main()
