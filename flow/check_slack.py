#!/usr/bin/env python3
import re
import sys
from pathlib import Path

PENDING = Path("signoff/pending")
SLACK = re.compile(r"^setup WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps")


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
        design = path.parts[-3]
        stage = path.name.replace("_summary.txt", "")
        key = f"{design}.{stage}.setup"
        if not path.exists():
            print(f"FAIL {key}: {report} is missing")
            failed = True
            continue
        found = [SLACK.match(line) for line in path.read_text().splitlines()]
        found = [match for match in found if match]
        if len(found) != 1:
            print(f"FAIL {key}: no single setup line in {report}")
            failed = True
            continue
        wns, tns = (float(value) for value in found[0].groups())
        if wns >= 0:
            print(f"PASS {key}: WNS {wns} ps")
        elif key in listed:
            print(f"OPEN {key}: WNS {wns} ps, TNS {tns} ps, listed in {PENDING}")
        else:
            print(f"FAIL {key}: WNS {wns} ps, TNS {tns} ps, not listed in {PENDING}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
