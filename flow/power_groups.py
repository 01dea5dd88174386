#!/usr/bin/env python3
import argparse
import json
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# GROUPS
# Checked in this order. Clock tree buffers are known by the tree builder's
# instance names (clkbuf_ prefix, also for the top's own SRAM clock
# buffers), because the report has no connectivity.
GROUPS = [
    ("tiles", lambda instance, cell: cell == "wmf_tile"),
    ("SRAMs", lambda instance, cell: cell.startswith("fakeram7_")),
    ("clock gates", lambda instance, cell: cell.startswith("ICG")),
    ("clock tree buffers", lambda instance, cell: instance.startswith("clkbuf")),
    ("flops", lambda instance, cell: re.match(r"(S?DFF|SDF|ASYNC_DFF|DHL|DLL)", cell) is not None),
    ("physical", lambda instance, cell: re.match(r"(FILLER|TAPCELL|DECAP)", cell) is not None),
]
ORDER = ["flops", "clock tree buffers", "clock gates", "combinational", "SRAMs", "tiles", "physical"]


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(instance, cell):
    for name, test in GROUPS:
        if test(instance, cell):
            return name
    return "combinational"


def unit_of(instance):
    if "." not in instance:
        return "(this level)"
    unit = instance.split(".")[0]
    return re.sub(r"\[\d+\]$", "[*]", unit)


def read_report(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    if header != COLUMNS:
        fail(f"{path}: header is {header}, expected {COLUMNS}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}: {line!r}")
        try:
            powers = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed power value: {line!r}")
        if not fields[0] or not fields[1]:
            fail(f"{path}:{number}: empty instance or cell name")
        rows.append((fields[0], fields[1], powers))
    if not rows:
        fail(f"{path} has no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Sums the per-instance power report by group.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="report.json of the same run, for its total")
    parser.add_argument("--flops-by-unit", action="store_true", help="also split the flops by top-level instance")
    arguments = parser.parse_args()

    rows = read_report(arguments.instances)
    cells = {name: 0 for name in ORDER}
    watts = {name: 0.0 for name in ORDER}
    unit_cells = {}
    unit_watts = {}
    for instance, cell, powers in rows:
        group = group_of(instance, cell)
        cells[group] += 1
        watts[group] += powers[3]
        if group == "flops":
            unit = unit_of(instance)
            unit_cells[unit] = unit_cells.get(unit, 0) + 1
            unit_watts[unit] = unit_watts.get(unit, 0.0) + powers[3]

    total = sum(watts.values())
    if total <= 0.0:
        fail(f"{arguments.instances}: total power is {total}")

    print(f"{'group':<20} {'cells':>8} {'mW':>9} {'share':>6}")
    for name in ORDER:
        if name == "physical" and watts[name] == 0.0:
            continue
        print(f"{name:<20} {cells[name]:>8} {watts[name] * 1e3:>9.3f} {100 * watts[name] / total:>5.1f}%")
    print(f"{'instances':<20} {sum(cells.values()):>8} {total * 1e3:>9.3f}")

    # The run's total also counts what the per-instance report leaves
    # out: each hardened block at its own run's power and each macro's
    # stated estimate.
    if arguments.report:
        try:
            report = json.load(open(arguments.report))
            figure = report["figures"]["power_mw"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{arguments.report}: no power_mw figure ({error})")
        print(f"{'run total':<20} {'':>8} {figure:>9.3f}")
        print(f"{'not per instance':<20} {'':>8} {figure - total * 1e3:>9.3f}")

    if arguments.flops_by_unit:
        print()
        print(f"{'flops in':<20} {'cells':>8} {'mW':>9} {'uW/flop':>8}")
        for unit in sorted(unit_watts, key=lambda name: -unit_watts[name]):
            print(f"{unit:<20} {unit_cells[unit]:>8} {unit_watts[unit] * 1e3:>9.3f} {unit_watts[unit] * 1e6 / unit_cells[unit]:>8.2f}")


if __name__ == "__main__":
    main()
