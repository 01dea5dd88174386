import random
from pathlib import Path

from wmf_model import (CENTRE, DEFAULT_LUTS, LUT_ENTRIES, VECTOR_MAX,
                       VECTOR_MIN, FrameConfig, Luts, Pixel, capture_windows,
                       clamp, column_beats, extract_window, flow_in_words,
                       line_width, position_class, refine_stream,
                       refine_window, window_costs, window_weights)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

TILE_BEAT_DIGITS = 43
TILE_RESULT_DIGITS = 8
LUT_DIGITS = 2
CFG_DIGITS = 8
FLOW_IN_DIGITS = 16
OUTPUT_DIGITS = 8

EXTREME_LUTS = Luts([63] * 63 + [31], [15] * 6)
SECOND_LUTS = Luts([(37 * d + 11) % 64 for d in range(64)], [9, 15, 3, 11, 0, 6])


# FILES
def write_hex(path, entries, digits):
    limit = 1 << (4 * digits)
    assert len(entries) < limit and all(0 <= e < limit for e in entries)
    lines = [f"{len(entries):0{digits}x}"] + [f"{e:0{digits}x}" for e in entries]
    path.write_text("\n".join(lines) + "\n")


# PIXEL FIELDS
def random_luts(rng, zero_tail=None):
    range_lut = [rng.randint(0, 63) for _ in range(64)]
    if zero_tail is not None:
        range_lut[zero_tail:] = [0] * (64 - zero_tail)
    return Luts(range_lut, [rng.randint(0, 15) for _ in range(6)])


def random_vector(rng):
    return rng.randint(VECTOR_MIN, VECTOR_MAX), rng.randint(VECTOR_MIN, VECTOR_MAX)


def textured_rows(rng, width, height, occlusion=0.06, outliers=0.04, edges=0.03):
    # Smooth vector and luma fields with edges, outliers and occluded pixels
    field = []
    for y in range(height):
        line = []
        for x in range(width):
            around = [line[-1]] if x else []
            if y:
                around.append(field[-1][x])
            if not around or rng.random() < edges:
                vx, vy = rng.randint(-1600, 1600), rng.randint(-1600, 1600)
                luma = rng.randint(0, 255)
            else:
                vx = sum(a[0] for a in around) // len(around) + rng.randint(-24, 24)
                vy = sum(a[1] for a in around) // len(around) + rng.randint(-24, 24)
                luma = sum(a[2] for a in around) // len(around) + rng.randint(-12, 12)
            line.append((clamp(vx, VECTOR_MIN, VECTOR_MAX),
                         clamp(vy, VECTOR_MIN, VECTOR_MAX), clamp(luma, 0, 255)))
        field.append(line)

    rows = []
    for line in field:
        row = []
        for vx, vy, luma in line:
            if rng.random() < outliers:
                vx, vy = random_vector(rng)
            row.append(Pixel(vx, vy, luma, rng.random() < occlusion))
        rows.append(row)
    return rows


def featured_rows(rng, width, height):
    # Constant patch for ties, occluded band for all-zero windows, luma step
    rows = textured_rows(rng, width, height)
    constant = Pixel(*random_vector(rng), rng.randint(0, 255))
    left = rng.randint(0, width - 6)
    top = rng.randint(0, max(0, height - 3))
    for y in range(top, min(height, top + 4)):
        for x in range(left, left + 6):
            rows[y][x] = constant

    band = rng.randint(0, width - 7)
    band_width = rng.choice((5, 6, 7))
    for y in range(height):
        for x in range(band, band + band_width):
            p = rows[y][x]
            rows[y][x] = Pixel(p.vx, p.vy, p.luma, True)

    step = rng.randint(2, width - 2)
    low, high = rng.randint(0, 60), rng.randint(130, 255)
    for y in range(height):
        for x in range(width):
            p = rows[y][x]
            if not band <= x < band + band_width:
                luma = low + p.luma % 24 if x < step else high - p.luma % 24
                rows[y][x] = Pixel(p.vx, p.vy, luma, p.occluded)
    return rows


def patch(window):
    return [window[5 * i:5 * i + 5] for i in range(5)]


# TILE CASES
def border_positions(width, height, xs=None, ys=None):
    xs = xs or sorted({0, 1, width - 2, width - 1})
    ys = ys or sorted({0, 1, height - 2, height - 1} & set(range(height)))
    return [(x, y) for y in ys for x in xs if 0 <= x < width]


def write_tile_case(name, luts, items):
    # Expected results come from the captured beats, not from the frame
    beats, results = [], []
    for rows, x, y in items:
        window_beats = column_beats(rows, x, y)
        window, = capture_windows(window_beats)
        assert window == extract_window(rows, x, y)
        beats.extend(window_beats)
        results.append(refine_window(window, luts))

    folder = CASES / "tile"
    write_hex(folder / f"{name}.lut.hex", luts.entries(), LUT_DIGITS)
    write_hex(folder / f"{name}.beats.hex", [b.pack() for b in beats], TILE_BEAT_DIGITS)
    write_hex(folder / f"{name}.results.hex", [r.pack_tile() for r in results],
              TILE_RESULT_DIGITS)

    windows = [extract_window(rows, x, y) for rows, x, y in items]
    all_zero = sum(not any(window_weights(w, luts)) for w in windows)
    largest = max(max(window_costs(w, window_weights(w, luts))) for w in windows)
    print(f"tile/{name}: {len(items)} windows, {len(beats)} beats, "
          f"{all_zero} all-zero, largest cost {largest}")


def tile_random():
    rng = random.Random(101)
    luts = random_luts(rng)
    items = []
    rows = textured_rows(rng, 20, 6, occlusion=0.1)
    items += [(rows, x, y) for x, y in border_positions(20, 6)]
    items += [(rows, rng.randint(2, 17), rng.randint(2, 3)) for _ in range(12)]
    rows = textured_rows(rng, 8, 1, occlusion=0.1)
    items += [(rows, x, 0) for x in range(8)]
    rows = textured_rows(rng, 12, 2, occlusion=0.1)
    items += [(rows, x, y) for x, y in border_positions(12, 2, xs=[0, 1, 5, 10, 11])]
    rows = textured_rows(rng, 16, 3, occlusion=0.1)
    items += [(rows, x, y) for x, y in border_positions(16, 3, xs=[0, 1, 7, 14, 15])]
    write_tile_case("random", luts, items)


def tile_zero():
    rng = random.Random(102)
    items = []

    def scatter(centre_occluded):
        # Neighbours are occluded or too far in luma to weigh anything
        centre = rng.randint(0, 255)
        far = [v for v in range(256) if abs(v - centre) >= 63]
        window = []
        for k in range(25):
            vx, vy = random_vector(rng)
            if k == CENTRE:
                window.append(Pixel(vx, vy, centre, centre_occluded))
            elif rng.random() < 0.4 or not far:
                window.append(Pixel(vx, vy, rng.randint(0, 255), True))
            else:
                window.append(Pixel(vx, vy, rng.choice(far)))
        return window

    def rounded_off():
        # Difference 62 rounds to zero for the three outer classes only
        centre = rng.randint(0, 193)
        window = []
        for k in range(25):
            vx, vy = random_vector(rng)
            dx, dy = k % 5 - 2, k // 5 - 2
            if dx * dx + dy * dy >= 4:
                window.append(Pixel(vx, vy, centre + 62))
            else:
                window.append(Pixel(vx, vy, centre, True))
        return window

    for _ in range(8):
        items.append((patch(scatter(True)), 2, 2))
    for _ in range(4):
        items.append((patch(rounded_off()), 2, 2))
    for _ in range(4):
        items.append((patch([Pixel(*random_vector(rng), rng.randint(0, 255), True)
                             for _ in range(25)]), 2, 2))

    # Only the centre weighs, so the lowest index with the centre's vector wins
    for duplicate in (None, None, 0, 3, 11, 13, 24):
        window = scatter(False)
        if duplicate is not None:
            c = window[CENTRE]
            window[duplicate] = Pixel(c.vx, c.vy, window[duplicate].luma, True)
        items.append((patch(window), 2, 2))

    occluded = [[Pixel(*random_vector(rng), rng.randint(0, 255), True)
                 for _ in range(8)] for _ in range(2)]
    items += [(occluded, x, y) for x, y in border_positions(8, 2)]
    write_tile_case("zero", DEFAULT_LUTS, items)


def has_tie(window, luts):
    weights = window_weights(window, luts)
    if not any(weights):
        return False
    costs = window_costs(window, weights)
    best = min(costs)
    winner = costs.index(best)
    vector = window[winner].vx, window[winner].vy
    return any(costs[k] == best and (window[k].vx, window[k].vy) != vector
               for k in range(winner + 1, 25))


def tile_ties():
    rng = random.Random(103)
    items = []

    for _ in range(6):
        vector = random_vector(rng)
        items.append((patch([Pixel(*vector, rng.randint(100, 140)) for _ in range(25)]), 2, 2))

    # Mirror symmetric about the centre column
    for _ in range(8):
        half = {}
        for dy in range(-2, 3):
            for adx in range(3):
                half[adx, dy] = (*random_vector(rng), rng.randint(90, 130), rng.random() < 0.2)
        window = [Pixel(*half[abs(k % 5 - 2), k // 5 - 2]) for k in range(25)]
        items.append((patch(window), 2, 2))

    # Few distinct vectors, kept only when different vectors share the least cost
    found = 0
    while found < 16:
        palette = [random_vector(rng) for _ in range(rng.choice((2, 3)))]
        window = [Pixel(*rng.choice(palette), 120, rng.random() < 0.3) for _ in range(25)]
        if has_tie(window, DEFAULT_LUTS):
            items.append((patch(window), 2, 2))
            found += 1

    vector = random_vector(rng)
    constant = [[Pixel(*vector, 60 + x) for x in range(8)] for _ in range(3)]
    items += [(constant, x, y) for x, y in border_positions(8, 3, ys=[0, 2])]
    write_tile_case("ties", DEFAULT_LUTS, items)


def tile_extreme():
    rng = random.Random(104)
    items = []
    corners = [(VECTOR_MIN, VECTOR_MIN), (VECTOR_MAX, VECTOR_MAX),
               (VECTOR_MIN, VECTOR_MAX), (VECTOR_MAX, VECTOR_MIN)]

    # One candidate against 24 opposite ones gives the largest cost
    for position in (0, 12, 24, 7):
        for low, high in ((corners[0], corners[1]), (corners[2], corners[3])):
            window = [Pixel(*high, 255) for _ in range(25)]
            window[position] = Pixel(*low, 255)
            items.append((patch(window), 2, 2))

    # Near-even splits keep the least cost high
    for _ in range(6):
        a, b = rng.sample(corners, 2)
        positions = rng.sample(range(25), 12)
        window = [Pixel(*(a if k in positions else b), 0) for k in range(25)]
        items.append((patch(window), 2, 2))

    # Luma 0 and 255 with differences that differ from their low six bits
    for _ in range(8):
        centre_luma = rng.choice((0, 255))
        window = [Pixel(*rng.choice(corners),
                        rng.choice((0, 255, 64, 128, 191, 200, 62, 193)),
                        rng.random() < 0.1) for _ in range(25)]
        window[CENTRE] = Pixel(*rng.choice(corners), centre_luma)
        items.append((patch(window), 2, 2))

    rows = [[Pixel(*rng.choice(corners), rng.choice((0, 255))) for _ in range(10)]
            for _ in range(4)]
    items += [(rows, x, y) for x, y in border_positions(10, 4)]
    write_tile_case("extreme", EXTREME_LUTS, items)


def tile_lut():
    rng = random.Random(105)
    items = []
    rows = textured_rows(rng, 24, 5, occlusion=0.05)
    items += [(rows, x, y) for x, y in border_positions(24, 5)]
    items += [(rows, rng.randint(2, 21), 2) for _ in range(10)]
    rows = textured_rows(rng, 16, 7, occlusion=0.05, edges=0.0)
    items += [(rows, rng.randint(0, 15), rng.randint(0, 6)) for _ in range(14)]
    write_tile_case("lut", SECOND_LUTS, items)


def scaled_weight(range_value, spatial_value):
    return min(63, (range_value * spatial_value + 8) >> 4)


def lut_changes_shown(window, luts):
    # Every change of one LUT entry to another value that changes this
    # window's result, as (table, entry, value)
    centre = window[CENTRE]
    range_lut, spatial_lut = luts.range_lut, luts.spatial_lut
    weights = window_weights(window, luts)
    distance = [[abs(a.vx - b.vx) + abs(a.vy - b.vy) for b in window] for a in window]
    base = [sum(w * d for w, d in zip(weights, row)) for row in distance]
    total = sum(weights)
    reference = refine_window(window, luts).index

    # Neighbours that share both entries share a weight, so they move together
    groups = {}
    for n, pixel in enumerate(window):
        if not pixel.occluded:
            key = min(abs(pixel.luma - centre.luma), 63), position_class(n)
            members = groups.setdefault(key, [0, [0] * 25])
            members[0] += 1
            for k in range(25):
                members[1][k] += distance[k][n]

    shown = set()
    for table, entry in {("range", d) for d, _ in groups} | {("spatial", c) for _, c in groups}:
        mine = [(key, groups[key]) for key in groups if key[0 if table == "range" else 1] == entry]
        outcome = {}
        for value in range(64 if table == "range" else 16):
            delta = []
            for (d, c), (count, column) in mine:
                if table == "range":
                    change = scaled_weight(value, spatial_lut[c]) - scaled_weight(range_lut[d], spatial_lut[c])
                else:
                    change = scaled_weight(range_lut[d], value) - scaled_weight(range_lut[d], spatial_lut[c])
                delta.append(change)
            key = tuple(delta)
            if key not in outcome:
                if total + sum(change * count for change, (_, (count, _)) in zip(delta, mine)) == 0:
                    outcome[key] = CENTRE
                else:
                    costs = list(base)
                    for change, (_, (_, column)) in zip(delta, mine):
                        if change:
                            costs = [a + change * b for a, b in zip(costs, column)]
                    outcome[key] = costs.index(min(costs))
            if outcome[key] != reference and any(delta):
                shown.add((table, entry, value))
    return shown


def lut_changes_possible(luts):
    # Changes that alter some weight: class 0 is the centre alone, at d = 0
    range_lut, spatial_lut = luts.range_lut, luts.spatial_lut
    possible = set()
    for d in range(64):
        classes = range(6) if d == 0 else range(1, 6)
        for value in range(64):
            if any(scaled_weight(value, spatial_lut[c]) != scaled_weight(range_lut[d], spatial_lut[c])
                   for c in classes):
                possible.add(("range", d, value))
    for c in range(6):
        ranges = {range_lut[0]} if c == 0 else set(range_lut)
        for value in range(16):
            if any(scaled_weight(r, value) != scaled_weight(r, spatial_lut[c]) for r in ranges):
                possible.add(("spatial", c, value))
    return possible


def probe_window(rng, table, entry):
    # Small vector palette for close costs, many neighbours on the probed entry
    centre_luma = rng.randint(0, 255)
    others = [rng.randint(0, 70) for _ in range(rng.randint(1, 3))]
    palette = [(rng.randint(-48, 48), rng.randint(-48, 48)) for _ in range(rng.randint(2, 5))]
    window = []
    for k in range(25):
        vx, vy = rng.choice(palette)
        vx += rng.randint(-3, 3)
        vy += rng.randint(-3, 3)
        if k == CENTRE:
            window.append(Pixel(vx, vy, centre_luma, rng.random() < 0.05))
            continue
        if rng.random() < 0.15:
            window.append(Pixel(vx, vy, rng.randint(0, 255), True))
            continue
        if table == "range" and rng.random() < 0.4:
            d = entry if entry < 63 else rng.randint(63, 255)
        elif table == "spatial" and position_class(k) == entry and rng.random() < 0.7:
            d = rng.randint(0, 70)
        else:
            d = rng.choice(others)
        lumas = [y for y in (centre_luma - d, centre_luma + d) if 0 <= y <= 255]
        window.append(Pixel(vx, vy, rng.choice(lumas or [0 if centre_luma > 127 else 255])))
    return window


def probe_windows(rng, luts):
    # Greedy cover: best of twelve windows per entry while that gains, then
    # a longer search for each change still missing
    missing = lut_changes_possible(luts)
    windows = []
    while True:
        before = len(missing)
        for target in sorted({(table, entry) for table, entry, _ in missing}):
            best, best_shown = None, set()
            for _ in range(12):
                window = probe_window(rng, *target)
                shown = lut_changes_shown(window, luts) & missing
                if len(shown) > len(best_shown):
                    best, best_shown = window, shown
            if best is not None:
                windows.append(best)
                missing -= best_shown
        if before - len(missing) < 8:
            break
    for change in sorted(missing):
        if change not in missing:
            continue
        for _ in range(4000):
            window = probe_window(rng, *change[:2])
            shown = lut_changes_shown(window, luts) & missing
            if change in shown:
                windows.append(window)
                missing -= shown
                break
    assert not missing, f"LUT changes no window shows: {sorted(missing)}"
    return windows


def check_probe(windows, luts):
    # The model itself must see each change that the cover counted
    shown = set()
    for window in windows:
        reference = refine_window(window, luts)
        for table, entry, value in lut_changes_shown(window, luts) - shown:
            range_lut, spatial_lut = list(luts.range_lut), list(luts.spatial_lut)
            (range_lut if table == "range" else spatial_lut)[entry] = value
            assert refine_window(window, Luts(range_lut, spatial_lut)) != reference
            shown.add((table, entry, value))
    return len(shown)


def tile_probe():
    # Two tables with complementary range entries, so every entry bit is
    # seen at 0 and at 1. No range entry equals the last entry written in
    # address order, spatial entry 5.
    rng = random.Random(106)
    spatial = (11, 15, 14, 13, 9, 12), (12, 14, 15, 9, 13, 11)
    allowed = [v for v in range(64) if v not in (spatial[0][5], 63 - spatial[1][5])]
    range_lut = [rng.choice(allowed) for _ in range(64)]
    for name, luts in (("probe", Luts(range_lut, spatial[0])),
                       ("probe_flip", Luts([63 - v for v in range_lut], spatial[1]))):
        windows = probe_windows(rng, luts)
        shown = check_probe(windows, luts)
        write_tile_case(name, luts, [(patch(window), 2, 2) for window in windows])
        print(f"tile/{name}: {shown} LUT changes shown, all that alter a weight")


# TOP CASES
def write_top_case(name, frames, stray_ends=None, seed=0):
    # frames are (line_pairs, luts, rows)
    rng = random.Random(seed)
    stray_ends = stray_ends or {}
    flow_in, configs, cfg = [], [], []
    for number, (pairs, luts, rows) in enumerate(frames):
        assert line_width(pairs) == len(rows[0])
        words = flow_in_words(rows, rng, stray_ends.get(number, ()))
        flow_in += words
        configs.append(FrameConfig(pairs, luts))
        cfg += [len(words), pairs] + luts.entries()

    result = refine_stream(flow_in, configs)
    assert result.frame_lengths == [len(rows) * len(rows[0]) for _, _, rows in frames]
    assert result.stray_end_of_frame == bool(stray_ends)
    assert len(cfg) == len(frames) * (2 + LUT_ENTRIES)

    folder = CASES / "top"
    cfg_path = folder / f"{name}.cfg.hex"
    lines = [f"{len(frames):0{CFG_DIGITS}x}"] + [f"{e:0{CFG_DIGITS}x}" for e in cfg]
    cfg_path.write_text("\n".join(lines) + "\n")
    write_hex(folder / f"{name}.in.hex", flow_in, FLOW_IN_DIGITS)
    write_hex(folder / f"{name}.out.hex", result.words, OUTPUT_DIGITS)

    indices = [w >> 27 for w in result.words]
    print(f"top/{name}: {len(frames)} frames, {len(flow_in)} beats, "
          f"{sum(i != 12 for i in indices)} off-centre results")
    return result


def frame(rng, pairs, height, luts=DEFAULT_LUTS, featured=False):
    make = featured_rows if featured else textured_rows
    return pairs, luts, make(rng, line_width(pairs), height)


def top_workload():
    rng = random.Random(201)
    frames = [frame(rng, 1920, 5), frame(rng, 960, 6)]
    write_top_case("workload", frames, seed=301)


def top_random():
    rng = random.Random(202)
    first = random_luts(rng)
    second = random_luts(rng, zero_tail=40)
    shapes = [(8, 7), (20, 1), (12, 3), (17, 2), (9, 5), (14, 4), (20, 6), (11, 7)]
    frames = [frame(rng, pairs, height, (first, second)[n % 2], featured=True)
              for n, (pairs, height) in enumerate(shapes)]
    write_top_case("random", frames, seed=302)


def top_narrow():
    rng = random.Random(203)
    frames = [frame(rng, 4, height) for height in (1, 2, 3, 5)]
    write_top_case("narrow", frames, seed=303)


def top_width14():
    rng = random.Random(204)
    frames = [frame(rng, 7, 6), frame(rng, 7, 6, featured=True)]
    write_top_case("width14", frames, seed=304)


def top_reload():
    rng = random.Random(205)
    luts = random_luts(rng)
    frames = [frame(rng, 8, 4), frame(rng, 12, 5, luts), frame(rng, 12, 3, luts)]
    result = write_top_case("reload", frames, seed=305)

    # The new tables must change results, or the test proves nothing
    default = refine_stream(flow_in_words(frames[1][2]),
                            [FrameConfig(12, DEFAULT_LUTS)]).words
    reloaded = result.words[64:64 + len(default)]
    changed = sum(a != b for a, b in zip(default, reloaded))
    assert changed, "second table set changes no result"
    print(f"top/reload: {changed} results of frame 1 differ from the reset tables")


def top_eofmid():
    rng = random.Random(206)
    frames = [frame(rng, 8, 4)]
    write_top_case("eofmid", frames, stray_ends={0: {(5, 1)}}, seed=306)


def top_defaults():
    rng = random.Random(207)
    write_top_case("defaults", [frame(rng, 8, 4)], seed=307)



def top_boundary():
    # Two sets that differ in width and in the first and last LUT entries
    # of the copy. The middle frame reads as 8 x 4 in the narrow set and as
    # 16 x 2 in the wide one, so it is valid whichever set it gets.
    rng = random.Random(208)
    range_lut = list(DEFAULT_LUTS.range_lut)
    spatial_lut = list(DEFAULT_LUTS.spatial_lut)
    range_lut[0], spatial_lut[5] = 22, 13
    wide_luts = Luts(range_lut, spatial_lut)

    head_narrow = textured_rows(rng, 8, 2)
    middle = [pixel for row in textured_rows(rng, 16, 2) for pixel in row]
    head_wide = textured_rows(rng, 16, 2)
    as_narrow = [middle[8 * y:8 * y + 8] for y in range(4)]
    as_wide = [middle[16 * y:16 * y + 16] for y in range(2)]
    frames = [(4, DEFAULT_LUTS, head_narrow), (4, DEFAULT_LUTS, as_narrow),
              (8, wide_luts, as_wide), (8, wide_luts, head_wide)]
    write_top_case("boundary", frames, seed=308)

    # Every part of the change must show in every frame that it reaches
    def words(rows, pairs, luts):
        return refine_stream(flow_in_words(rows), [FrameConfig(pairs, luts)]).words

    only_range = Luts(range_lut, DEFAULT_LUTS.spatial_lut)
    only_spatial = Luts(DEFAULT_LUTS.range_lut, spatial_lut)
    for rows, pairs in ((head_narrow, 4), (as_narrow, 4), (as_wide, 8), (head_wide, 8)):
        outcomes = [words(rows, pairs, luts) for luts in (DEFAULT_LUTS, only_range, only_spatial, wide_luts)]
        assert all(a != b for i, a in enumerate(outcomes) for b in outcomes[i + 1:])
    changed = sum(a != b for a, b in zip(words(as_narrow, 4, DEFAULT_LUTS), words(as_wide, 8, wide_luts)))
    print(f"top/boundary: {changed} of 32 results of the middle frame differ between the sets")


def main():
    for level in ("tile", "top"):
        (CASES / level).mkdir(parents=True, exist_ok=True)
    tile_random()
    tile_zero()
    tile_ties()
    tile_extreme()
    tile_lut()
    tile_probe()
    top_workload()
    top_random()
    top_narrow()
    top_width14()
    top_reload()
    top_eofmid()
    top_defaults()
    top_boundary()


if __name__ == "__main__":
    main()
