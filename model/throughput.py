# Cycle model of the bank scheduler and the threshold pass's port use

import dhc_model as dm
import workload

BANKS = 8
WORDS_PER_BANK = 256
PASS_READ_END = 1400
ALIGN_CELLS = 2


def beat_banks(beats, skew, edges=dm.RESET_EDGES, gray_bins=16):
    """Banks of the coalesced votes of each beat, in lane order of first pixel."""
    out = []
    for word in beats:
        votes = dm.coalesce(dm.beat_keys(word, edges, gray_bins))
        out.append([dm.bank_of(s, g, b, skew) for (s, g, b), _ in votes])
    return out


class ThresholdPass:
    """Read-and-clear of one finished set, one word per free bank cycle.

    A pass word takes the same slot as a vote: it reads on port A in a cycle
    with no vote read on that bank, and clears on port B two cycles later,
    when that bank has no vote write either. A bank may read ahead of the
    slowest bank by at most ALIGN_CELLS cells, the depth of the buffer that
    lines the banks up for the searches.
    """

    def __init__(self, last_beat_cycle, start_cycle):
        self.last_beat_cycle = last_beat_cycle
        self.start_cycle = start_cycle
        self.done = [0] * BANKS
        self.finish_cycle = None

    def required(self, cycle):
        elapsed = cycle - self.last_beat_cycle
        return min(WORDS_PER_BANK, WORDS_PER_BANK * elapsed // PASS_READ_END)

    def behind(self, cycle):
        if cycle < self.start_cycle:
            return False
        need = self.required(cycle)
        return any(done < need for done in self.done)

    def step(self, cycle, busy):
        if cycle < self.start_cycle or self.finish_cycle is not None:
            return
        limit = (min(self.done) // 4 + ALIGN_CELLS) * 4
        for bank in range(BANKS):
            if bank in busy or self.done[bank] >= WORDS_PER_BANK:
                continue
            if self.done[bank] < limit:
                self.done[bank] += 1
        if min(self.done) == WORDS_PER_BANK:
            # last clear lands two cycles after the last read
            self.finish_cycle = cycle + 2


class TileCounts:
    def __init__(self):
        self.conflict = 0
        self.pass_stall = 0
        self.cycles = 0
        self.pass_cycles = None


def simulate(banks_per_beat, scheduler="hold", tile_beats=dm.TILE_BEATS):
    """Cycle counts per tile for the plain stall or the hold-register scheduler."""
    if scheduler not in ("plain", "hold"):
        raise ValueError(scheduler)
    tiles = [TileCounts() for _ in range((len(banks_per_beat) + tile_beats - 1) // tile_beats)]
    hold = [None] * BANKS
    active_pass = None
    passes = []
    cycle = 0
    last_issue = {}

    def pass_step(busy):
        nonlocal active_pass
        if active_pass is None:
            return
        active_pass.step(cycle, busy)
        if active_pass.finish_cycle is not None:
            active_pass = None

    for index, banks in enumerate(banks_per_beat):
        tile = index // tile_beats
        pending = [0] * BANKS
        for bank in banks:
            pending[bank] += 1
        while True:
            if active_pass is not None and active_pass.behind(cycle):
                # the pass holds the whole scheduler, held votes included
                pass_step(set())
                tiles[tile].pass_stall += 1
                cycle += 1
                continue

            busy = set()
            for bank in range(BANKS):
                if hold[bank] is not None:
                    last_issue[hold[bank]] = cycle
                    hold[bank] = None
                    busy.add(bank)
                elif pending[bank]:
                    pending[bank] -= 1
                    last_issue[tile] = cycle
                    busy.add(bank)

            capacity = 1 if scheduler == "hold" else 0
            accepted = all(count <= capacity for count in pending)
            if accepted:
                for bank in range(BANKS):
                    if pending[bank]:
                        hold[bank] = tile
            else:
                tiles[tile].conflict += 1
            pass_step(busy)
            cycle += 1
            if accepted:
                break

        if index % tile_beats == tile_beats - 1:
            # the pass may read once the tile's held votes are written
            accepted_cycle = cycle - 1
            held = any(owner == tile for owner in hold)
            start = (accepted_cycle + 1 if held else last_issue.get(tile, accepted_cycle)) + 3
            if active_pass is not None:
                raise RuntimeError("threshold pass still running at the next tile end")
            active_pass = ThresholdPass(accepted_cycle, start)
            passes.append((tile, active_pass))

    # drain the last pass with no votes
    while active_pass is not None:
        pass_step(set())
        cycle += 1

    for tile, threshold_pass in passes:
        tiles[tile].pass_cycles = threshold_pass.finish_cycle - threshold_pass.last_beat_cycle
    for tile in tiles:
        tile.cycles = tile_beats + tile.conflict + tile.pass_stall
    return tiles


def summary(tiles, skip_first=True):
    measured = tiles[1:] if skip_first and len(tiles) > 1 else tiles
    pixels = sum(dm.TILE_BEATS * dm.PIXELS_PER_BEAT for _ in measured)
    cycles = sum(tile.cycles for tile in measured)
    return {
        "conflict_mean": sum(t.conflict for t in measured) / len(measured),
        "conflict_max": max(t.conflict for t in measured),
        "pass_mean": sum(t.pass_stall for t in measured) / len(measured),
        "pass_max": max(t.pass_stall for t in measured),
        "pass_cycles_max": max((t.pass_cycles or 0) for t in tiles),
        "pixels_per_cycle": pixels / cycles,
    }


# Study tables

SCHEDULERS = [("plain", "plain stall"), ("hold", "hold register")]


def study_images():
    images = [workload.patterned_die()] + workload.directed_images()
    for image in images:
        skews = [("reset", dm.default_skew()),
                 ("edge rule", workload.skew_by_edge_rule(image)),
                 ("beat rule", workload.skew_by_beat_rule(image))]
        yield image, skews


def study():
    results = []
    for image, skews in study_images():
        beats = image.beats()
        for skew_name, skew in skews:
            banks = beat_banks(beats, skew)
            for scheduler, scheduler_name in SCHEDULERS:
                tiles = simulate(banks, scheduler)
                results.append((image.name, skew_name, scheduler_name, tiles))
    return results


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def rst_tables(results):
    header = ["skew", "scheduler", "conflicts mean", "conflicts max", "pass stalls max",
              "longest pass", "pixels a cycle"]
    blocks = []
    names = []
    for image, *_ in results:
        if image not in names:
            names.append(image)
    for image in names:
        rows = []
        count = 0
        for name, skew_name, scheduler_name, tiles in results:
            if name != image:
                continue
            count = len(tiles)
            figures = summary(tiles)
            rows.append([skew_name, scheduler_name, f"{figures['conflict_mean']:.0f}",
                         figures["conflict_max"], figures["pass_max"],
                         figures["pass_cycles_max"], f"{figures['pixels_per_cycle']:.2f}"])
        blocks.append(f"{image[0].upper() + image[1:]}, {count} tiles:\n\n" + simple_table(header, rows))
    return "\n\n".join(blocks)


def per_tile_table(results, image, skew_name):
    rows = {name: tiles for img, skew, name, tiles in results
            if img == image and skew == skew_name}
    plain = rows["plain stall"]
    hold = rows["hold register"]
    header = ["tile", "plain conflicts", "plain pass stalls", "hold conflicts", "hold pass stalls"]
    body = [[index, a.conflict, a.pass_stall, b.conflict, b.pass_stall]
            for index, (a, b) in enumerate(zip(plain, hold))]
    return simple_table(header, body)


def noise_table(sigmas=(1.0, 1.5, 2.0, 2.5)):
    header = ["noise sigma", "skew", "plain conflicts mean", "plain pixels a cycle",
              "hold conflicts mean", "hold pixels a cycle"]
    rows = []
    for sigma in sigmas:
        image = workload.patterned_die(sigma=sigma)
        beats = image.beats()
        for skew_name, skew in (("edge rule", workload.skew_by_edge_rule(image)),
                                ("beat rule", workload.skew_by_beat_rule(image))):
            banks = beat_banks(beats, skew)
            plain = summary(simulate(banks, "plain"))
            hold = summary(simulate(banks, "hold"))
            rows.append([sigma, skew_name, f"{plain['conflict_mean']:.0f}",
                         f"{plain['pixels_per_cycle']:.2f}", f"{hold['conflict_mean']:.0f}",
                         f"{hold['pixels_per_cycle']:.2f}"])
    return simple_table(header, rows)


if __name__ == "__main__":
    results = study()
    print(rst_tables(results))
    print()
    print(per_tile_table(results, "workload", "edge rule"))
    print()
    print(noise_table())
