import argparse
import math
import sys
from collections import defaultdict


def read_points(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                points.append((words[0], float(words[1]), float(words[2])))
            except (IndexError, ValueError):
                sys.exit(f"spare sites: cannot read line {number} of {path}: {line.strip()}")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers", help="lines of name, x and y in um")
    parser.add_argument("fixed", help="lines of site name, x and y in um, taken first")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--step", type=float, default=2.5, help="grid of the candidate sites, um")
    parser.add_argument("--prefix", default="r")
    parser.add_argument("--new-only", action="store_true", help="print only the sites added to the given ones")
    args = parser.parse_args()

    registers = read_points(args.registers)
    fixed = read_points(args.fixed)
    if not registers:
        sys.exit("spare sites: no registers")

    # Registers by bucket of one radius
    buckets = defaultdict(list)
    for index, (_, x, y) in enumerate(registers):
        buckets[(int(x // args.radius), int(y // args.radius))].append(index)

    def covered_by(x, y):
        column, row = int(x // args.radius), int(y // args.radius)
        found = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((column + dx, row + dy), ()):
                    if math.hypot(registers[index][1] - x, registers[index][2] - y) <= args.radius:
                        found.append(index)
        return found

    uncovered = set(range(len(registers)))
    sites = []
    for name, x, y in fixed:
        uncovered -= set(covered_by(x, y))
        sites.append((name, x, y))

    # Candidates on a grid at the registers
    candidates = {}
    for _, x, y in registers:
        key = (round(x / args.step) * args.step, round(y / args.step) * args.step)
        if key not in candidates:
            candidates[key] = covered_by(*key)

    while uncovered:
        best, best_count = None, 0
        for key in sorted(candidates):
            count = sum(1 for index in candidates[key] if index in uncovered)
            if count > best_count:
                best, best_count = key, count
        if best is None:
            sys.exit(f"spare sites: {len(uncovered)} registers cannot be covered")
        uncovered -= set(candidates.pop(best))
        sites.append((f"{args.prefix}{len(sites) - len(fixed)}", best[0], best[1]))

    # A site whose registers all lie within reach of other sites is dropped,
    # the latest first, since the greedy choice adds the smallest gains last.
    cover = [covered_by(x, y) for _, x, y in sites]
    count = defaultdict(int)
    for found in cover:
        for index in found:
            count[index] += 1
    keep = [True] * len(sites)
    for position in range(len(sites) - 1, len(fixed) - 1, -1):
        if all(count[index] > 1 for index in cover[position]):
            keep[position] = False
            for index in cover[position]:
                count[index] -= 1
    sites = [site for site, kept in zip(sites, keep) if kept]

    for name, x, y in sites[len(fixed) if args.new_only else 0:]:
        print(f"{name} {x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
