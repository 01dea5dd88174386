import argparse
import hashlib
import os
import re
import sys

from revision import commit

LEVELS = ("wmf_tile", "wmf_top")
# The router's extraction has one RC model, which every timing corner uses.
SPEF_CORNER = "RC model 0 of rcx_patterns.rules, for SS, TT and FF"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(level, name):
    """View and corner or mode of a hand-off file."""
    patterns = [
        (r"final\.gds", "gds", "-"),
        (rf"{level}\.lef", "lef", "-"),
        (rf"{level}_(ss|tt|ff)\.lib", "liberty", None),
        (r"final\.v", "netlist", "-"),
        (r"final\.spef", "spef", "RC model 0"),
        (rf"{level}_(func|shift)\.sdc", "sdc", None),
        (rf"{level}\.scan", "scan", "shift, capture"),
        (rf"{level}_spares\.csv", "spares", "-"),
        (rf"{level}_clock_(ss|tt|ff)\.txt", "clock arrival", None),
    ]
    for pattern, view, detail in patterns:
        match = re.fullmatch(pattern, name)
        if match:
            if detail is None:
                detail = match.group(1).upper() if view in ("liberty", "clock arrival") else match.group(1)
            return view, detail
    raise SystemExit(f"manifest: {level}/{name} is no hand-off view")


def scan_summary(path):
    """Chain count and lengths from a level's scan definition."""
    if not os.path.exists(path):
        raise SystemExit(f"manifest: {path} is missing")
    count = None
    revision = None
    lengths = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if len(words) == 2 and words[0] == "chains":
                count = int(words[1])
            elif len(words) == 2 and words[0] == "commit":
                revision = words[1]
            elif len(words) == 2 and words[0] == "length":
                lengths.append(words[1])
    if count is None or len(lengths) != count:
        raise SystemExit(f"manifest: {path} gives {count} chains and {len(lengths)} lengths")
    if revision is None:
        raise SystemExit(f"manifest: {path} names no commit")
    return f"{count} chains of {' '.join(lengths)} flops", revision


def write(folder, released):
    revision = commit()
    short = revision[:12] + ("-dirty" if revision.endswith("-dirty") else "")
    rows = []
    for level in LEVELS:
        names = sorted(os.listdir(os.path.join(folder, level)))
        if not names:
            raise SystemExit(f"manifest: {folder}/{level} is empty")
        for name in names:
            path = os.path.join(folder, level, name)
            view, detail = describe(level, name)
            rows.append((level, view, detail, str(os.path.getsize(path)), sha256(path), f"{level}/{name}"))
    lines = [
        "Gopak-WMF hand-off views",
        "",
        f"commit {revision}",
        f"spef {SPEF_CORNER}",
    ]
    for level in LEVELS:
        summary, scan_revision = scan_summary(os.path.join(folder, level, level + ".scan"))
        if scan_revision != revision:
            raise SystemExit(f"manifest: {level}.scan was written at {scan_revision}, the views at {revision}")
        lines.append(f"scan {level}: {summary}")
    lines += [
        "",
        "Made from the released databases:",
    ]
    for path in released:
        lines.append(f"  {sha256(path)}  {path}")
    row = "{:<9} {:<8} {:<15} {:>11} {:<64} {:<18} {}"
    lines += ["", row.format("level", "view", "corner/mode", "bytes", "sha256", "commit", "file")]
    for level, view, detail, size, digest, path in rows:
        lines.append(row.format(level, view, detail, size, digest, short, path))
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, commit {revision}")


def verify(folder):
    """Sums of every listed file against the file, no file left out, and
    scan files written at the manifest's commit."""
    with open(os.path.join(folder, "MANIFEST.txt")) as channel:
        listed = {}
        revision = None
        for line in channel:
            words = line.split()
            if len(words) == 2 and words[0] == "commit":
                revision = words[1]
            if len(words) >= 7 and words[0] in LEVELS:
                listed[words[-1]] = (int(words[-4]), words[-3])
    present = {f"{level}/{name}" for level in LEVELS for name in os.listdir(os.path.join(folder, level))}
    faults = [f"{path} is not listed" for path in sorted(present - set(listed))]
    faults += [f"{path} is missing" for path in sorted(set(listed) - present)]
    for path in sorted(set(listed) & present):
        size, digest = listed[path]
        full = os.path.join(folder, path)
        if os.path.getsize(full) != size or sha256(full) != digest:
            faults.append(f"{path} differs from its entry")
    if revision is None:
        faults.append("MANIFEST.txt names no commit")
    for level in LEVELS:
        try:
            scan_revision = scan_summary(os.path.join(folder, level, level + ".scan"))[1]
        except SystemExit as error:
            faults.append(str(error))
            continue
        if scan_revision != revision:
            faults.append(f"{level}.scan names commit {scan_revision}, the manifest {revision}")
    verdict = "FAIL" if faults or not listed else "PASS"
    print(f"handoff-check {verdict} manifest MANIFEST.txt: {len(listed)} files listed, commit {revision}")
    for fault in faults:
        print(f"  {fault}")
    return not faults and listed


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--released", nargs="*", default=[])
parser.add_argument("--verify", action="store_true")
args = parser.parse_args()
if args.verify:
    sys.exit(0 if verify(args.folder) else 1)
write(args.folder, args.released)
