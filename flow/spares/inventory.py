import argparse
import csv
import os
import re
import sys

import layout
from layout import SPARE, ReadError, plain

HEADER = ["instance", "cell", "x_um", "y_um", "orient", "group"]


def rows_of(path):
    """One row per spare cell of a DEF, its place being the cell's lower
    left corner as placed."""
    design = layout.Layout(path)
    rows = []
    for component in design.components.values():
        name = plain(component.name)
        match = SPARE.match(name)
        if not match:
            continue
        if component.x is None:
            raise ReadError(f"{name} is not placed in {path}")
        rows.append([name, component.master, f"{component.x / design.dbu:.3f}", f"{component.y / design.dbu:.3f}",
                     component.orient, match.group(1)])
    if not rows:
        raise ReadError(f"no spare_* instances in {path}")
    return sorted(rows), design.design


def netlist_spares(path, top):
    """Spare instances and their cells in a level's Verilog netlist."""
    if not os.path.exists(path):
        raise ReadError(f"{path} is missing")
    with open(path) as channel:
        text = channel.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        raise ReadError(f"no module {top} in {path}")
    return dict((name, cell) for cell, name in
                re.findall(r"^\s*(\w+)\s+\\?(spare_\S+)\s*\(", match.group(1), re.M))


def write(args):
    rows, _ = rows_of(args.def_file)
    with open(args.output, "w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(HEADER)
        writer.writerows(rows)
    groups = {row[-1] for row in rows}
    print(f"spare inventory: {len(rows)} cells in {len(groups)} groups, {args.output}")
    return 0


def compare(args):
    name = os.path.basename(args.compare)
    level = args.level
    faults = []
    with open(args.compare, newline="") as channel:
        listed = list(csv.reader(channel))
    if not listed or listed[0] != HEADER:
        faults.append(f"{name} does not begin with the line {','.join(HEADER)}")
    listed = sorted(listed[1:])
    rows, design = rows_of(args.def_file)
    if listed != rows:
        extra = {row[0] for row in listed} - {row[0] for row in rows}
        missing = {row[0] for row in rows} - {row[0] for row in listed}
        placed = {row[0]: row for row in rows}
        moved = sum(1 for row in listed if row[0] in placed and row != placed[row[0]])
        faults.append(f"{len(extra)} rows not in {os.path.basename(args.def_file)}, {len(missing)} cells not listed, "
                      f"{moved} rows with another cell or place")
    if args.netlist:
        cells = netlist_spares(args.netlist, design)
        listed_cells = {row[0]: row[1] for row in listed}
        if cells != listed_cells:
            differ = sorted(set(cells.items()) ^ set(listed_cells.items()))
            faults.append(f"{len(differ)} instance or cell entries differ from {os.path.basename(args.netlist)}, "
                          f"such as {differ[0][0]}")
    groups = {row[-1] for row in listed}
    against = os.path.basename(args.def_file) + (f" and {os.path.basename(args.netlist)}" if args.netlist else "")
    print(f"handoff-check {'FAIL' if faults else 'PASS'} {level} spares {name}: "
          f"{len(listed)} cells in {len(groups)} groups, compared with {against}")
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--output")
    parser.add_argument("--compare", metavar="CSV")
    parser.add_argument("--netlist")
    parser.add_argument("--level", default="")
    args = parser.parse_args()
    if bool(args.output) == bool(args.compare):
        parser.error("give --output or --compare")
    try:
        return compare(args) if args.compare else write(args)
    except (ReadError, OSError) as error:
        if args.compare:
            print(f"handoff-check FAIL {args.level} spares {os.path.basename(args.compare)}: {error}")
        else:
            print(f"spare inventory: cannot read: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
