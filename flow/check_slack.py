#!/usr/bin/env python3
import re
import sys
from pathlib import Path

PENDING = Path("signoff/pending")

# FIGURES IN A STAGE SUMMARY
FIGURES = {
    "setup": re.compile(r"^setup WNS (-?[0-9.]+) ps, TNS"),
    "hold": re.compile(r"^hold WNS (-?[0-9.]+) ps"),
    "router": re.compile(r"^router violations (\d+)"),
    "antenna": re.compile(r"^antenna violations (\d+)"),
    "wiring": re.compile(r"^wiring faults (\d+)"),
}
COUNTS = {"router", "antenna", "wiring"}
REQUIRED = {"setup"}


def pending_keys():
    if not PENDING.exists():
        return set()
    keys = set()
    for line in PENDING.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main(reports):
    listed = pending_keys()
    failed = False
    for report in reports:
        path = Path(report)
        prefix = f"{path.parts[-3]}.{path.name.replace('_summary.txt', '')}"
        if not path.exists():
            print(f"FAIL {prefix}: {report} is missing")
            failed = True
            continue
        lines = path.read_text().splitlines()
        for name, pattern in FIGURES.items():
            key = f"{prefix}.{name}"
            values = [float(match.group(1)) for match in map(pattern.match, lines) if match]
            if not values:
                if name in REQUIRED:
                    print(f"FAIL {key}: no such line in {report}")
                    failed = True
                continue
            bad = [value for value in values if (value > 0 if name in COUNTS else value < 0)]
            if not bad:
                print(f"PASS {key}: {values[0]:g}")
            elif key in listed:
                print(f"OPEN {key}: {bad[0]:g}, listed in {PENDING}")
            else:
                print(f"FAIL {key}: {bad[0]:g}, not listed in {PENDING}")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
