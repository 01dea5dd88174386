import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "tests", "scan"))
import chains  # noqa: E402
from revision import commit  # noqa: E402

MODES = [
    ("shift", {"scan_en": 1, "test_mode": 1}),
    ("capture", {"scan_en": 0, "test_mode": 1}),
    ("function", {"scan_en": 0, "test_mode": 0}),
]


def clock_of(module, net):
    """The input port that clocks a net, through the tree's buffers, inverters and gates."""
    inverted, seen = 0, set()
    while module.ports.get(net) != "input":
        if net in seen or net not in module.drivers:
            raise SystemExit(f"scan_def: {module.name}: no clock port found from net {net}")
        seen.add(net)
        kind, name, pin = module.drivers[net]
        if kind == "assign":
            net = pin
            continue
        cell, connections = module.instances[name]
        if cell.startswith(("BUF", "HB")):
            net = connections["A"]
        elif cell.startswith("INV"):
            inverted ^= 1
            net = connections["A"]
        elif cell.startswith("ICG"):
            net = connections["CLK"]
        else:
            raise SystemExit(f"scan_def: {module.name}: clock net {net} is driven by {cell} {name}")
    return net + (" inverted" if inverted else "")


def clock_pin(module, name, macros):
    cell, connections = module.instances[name]
    pin = "clk" if cell in macros else "CLK"
    if pin not in connections:
        raise SystemExit(f"scan_def: {module.name}: {name} ({cell}) has no {pin} connection")
    return clock_of(module, connections[pin])


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--macro", action="append", default=[], help="NAME=NETLIST")
parser.add_argument("--source", required=True, help="netlist named in the output")
parser.add_argument("--output", help="scan file to write")
parser.add_argument("--compare", help="scan file to check against the netlist")
args = parser.parse_args()
if bool(args.output) == bool(args.compare):
    raise SystemExit("scan_def: give either --output or --compare")

macros = {}
for item in args.macro:
    name, path = item.split("=", 1)
    macros[name] = chains.load_macro(path, name)

design = chains.load(args.netlist, args.top)
design.link(macros)
count = chains.chain_count(design)

# COMMIT
# A written file names the checkout's commit. The read-back takes the
# commit from the file, since it may run later, and the manifest check
# holds it to the views' commit.
revision = commit()
if args.compare:
    with open(args.compare) as channel:
        listed = channel.read()
    named = [line.split()[1] for line in listed.splitlines() if len(line.split()) == 2 and line.split()[0] == "commit"]
    revision = named[0] if len(named) == 1 else "none"

lines = [
    f"# Scan chains of {args.top}, traced from {args.source}.",
    "# Elements are listed from scan_in to scan_out. A flop's output pin is the one",
    "# that feeds the next element, so QN inverts. A macro element is a whole",
    "# chain of that macro, given in its own scan file. Instance names are the",
    "# netlist's without the Verilog escape.",
    "",
    f"design {args.top}",
    f"commit {revision}",
    f"chains {count}",
    "scan_enable scan_en",
    "test_mode test_mode",
]
for mode, values in MODES:
    lines.append(f"mode {mode} " + " ".join(f"{port}={value}" for port, value in values.items()))

lengths = []
for chain in range(count):
    order = []
    length, invert = chains.trace(design, chain, macros, order)
    lengths.append(str(length))
    order.reverse()
    clocks = sorted({clock_pin(design, name, macros) for kind, name, cell, detail in order if kind != "inverter"})
    latches = [step for step in order if step[0] == "latch"]
    lines += [
        "",
        f"chain {chain}",
        f"  scan_in scan_in[{chain}]",
        f"  scan_out scan_out[{chain}]",
        f"  length {length}",
        f"  clock {' '.join(clocks)}",
        f"  inverting {'yes' if invert else 'no'}",
        f"  lockup_latches {len(latches)}",
    ]
    position = 0
    for kind, name, cell, detail in order:
        label = name.lstrip("\\")
        if kind == "flop":
            position += 1
            lines.append(f"  {position} flop {label} {cell} {detail} {clock_pin(design, name, macros)}")
        elif kind == "macro":
            inner_length = macros[cell].chains[detail][0]
            lines.append(f"  {position + 1}-{position + inner_length} macro {label} {cell} chain {detail}"
                         f" {clock_pin(design, name, macros)}")
            position += inner_length
        elif kind == "latch":
            lines.append(f"  - latch {label} {cell} {detail} {clock_pin(design, name, macros)}")
        else:
            lines.append(f"  - inverter {label} {cell}")
    if position != length:
        raise SystemExit(f"scan_def: {args.top} chain {chain}: {position} listed, {length} traced")
    lines.append("end")

text = "\n".join(lines) + "\n"
summary = f"{count} chains of {' '.join(lengths)} flops, commit {revision}"

# READ-BACK
# The file must be exactly what the netlist gives today.
if args.compare:
    same = listed == text
    print(f"handoff-check {'PASS' if same else 'FAIL'} {args.top} scan {os.path.basename(args.compare)}: "
          + (summary if same else "differs from the chains traced in the netlist"))
    sys.exit(0 if same else 1)

with open(args.output, "w") as channel:
    channel.write(text)
print(f"scan {args.top}: {summary}")
