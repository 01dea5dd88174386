import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
args = parser.parse_args()

with open(args.source) as channel:
    text = channel.read()

# TOP MODULE
start = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
if not start:
    raise SystemExit(f"netlist_copy: no module {args.top} in {args.source}")
end = text.index("endmodule", start.end())
head, body, tail = text[:start.start()], text[start.start():end], text[end:]

# PORTS
# A removed output stays as a wire, so that its drivers keep their load.
for port in args.remove_port:
    header_end = body.index(";")
    header = body[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]
    if port not in names:
        raise SystemExit(f"netlist_copy: {args.top} has no port {port}")
    names.remove(port)
    header = header[:header.index("(") + 1] + ",\n    ".join(names) + ")"
    body = header + body[header_end:]
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body, flags=re.M)
    if count != 1:
        raise SystemExit(f"netlist_copy: {port} is not declared as an output")

# PHYSICAL CELLS
# Taps, fill and decap have no connections and no function.
body = re.sub(r"^\s*[A-Za-z_][\w$]*\s+\\?[^\s(]+\s*\(\s*\)\s*;\n", "", body, flags=re.M)

with open(args.target, "w") as channel:
    channel.write(head + body + tail)
