import argparse
import pathlib
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
            "supply0", "supply1", "tri", "parameter", "localparam"}
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def fail(message):
    print(f"cells: {message}", file=sys.stderr)
    sys.exit(1)


def blocks(text, opener, closer):
    found = {}
    for match in re.finditer(r"^\s*%s\s+([A-Za-z_]\w*)\b.*?^\s*%s\b" % (opener, closer), text, re.M | re.S):
        found[match.group(1)] = match.group(0).strip()
    return found


def masters(netlist):
    used = set()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist, re.M):
        if match.group(1) not in KEYWORDS:
            used.add(match.group(1))
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, action="append", help="model file, or folder of *.v")
    parser.add_argument("--top", required=True)
    parser.add_argument("--precision", default="1ps")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # MASTERS
    path = pathlib.Path(args.netlist)
    if not path.is_file():
        fail(f"no netlist {path}")
    used = masters(path.read_text()) - {args.top}
    if not used:
        fail(f"no cell instances in {path}")

    # KIT MODELS
    modules, primitives = {}, {}
    for item in args.models:
        item = pathlib.Path(item)
        files = sorted(item.glob("*.v")) if item.is_dir() else [item]
        if not files or not all(file.is_file() for file in files):
            fail(f"no model files at {item}")
        for model in files:
            text = model.read_text(errors="replace")
            for name, body in blocks(text, "module", "endmodule").items():
                modules.setdefault(name, body)
            primitives.update(blocks(text, "primitive", "endprimitive"))

    # OUTPUT
    # The kit's models carry a 10 ps precision, which would round the
    # annotated delays, so every model is given one finer precision.
    out = [f"// Cell models for {path.name}, written by flow/glitch/cells.py.",
           f"`timescale 1ns/{args.precision}", ""]
    for name in sorted(primitives):
        out += [primitives[name], ""]
    missing = []
    for name in sorted(used):
        # The kit has regular-threshold models only. Another threshold's
        # master has the same function and pins, so it takes that model
        # under its own name.
        source = name if name in modules else THRESHOLD.sub("_ASAP7_75t_R", name)
        if source not in modules:
            missing.append(name)
            continue
        body = re.sub(r"^(\s*module\s+)%s\b" % re.escape(source), r"\g<1>" + name, modules[source], count=1)
        out += ["`celldefine", body, "`endcelldefine", ""]
    if missing:
        fail("no model for " + ", ".join(missing))
    pathlib.Path(args.output).write_text("\n".join(out))
    print(f"cells: {len(used)} masters, {len(primitives)} primitives -> {args.output}")


if __name__ == "__main__":
    main()
