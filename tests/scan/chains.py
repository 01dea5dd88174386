import argparse
import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def split_top(text, separator):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in split_top(expression[1:-1], ",") for bit in bits(part)]
    return [expression]


def escape_words(text):
    # Escaped names end at white space, so a space before ';' or ',' matters.
    return re.sub(r"\\(\S+)", lambda match: "\\" + match.group(1) + " ", text)


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        self.drivers = {}
        self.instances = {}
        for statement in split_top(escape_words(text), ";"):
            self.read(statement)

    def read(self, statement):
        words = statement.split()
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in split_top(match.group(4), ","):
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for index in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{index}]"] = keyword
                else:
                    self.ports[name] = keyword
        elif keyword == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            self.drivers[target.strip()] = ("assign", None, source.strip())
        elif keyword in ("wire", "reg", "module") or keyword.startswith("endmodule"):
            return
        else:
            match = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"chains: cannot read '{statement[:80]}' in {self.name}")
            cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
            connections = {}
            for pin in split_top(pins, ","):
                pin_match = re.match(r"\.(\w+)\s*\((.*)\)$", pin, re.S)
                if not pin_match or not pin_match.group(2).strip():
                    continue
                nets = bits(pin_match.group(2))
                for position, net in enumerate(nets):
                    key = pin_match.group(1) if len(nets) == 1 else f"{pin_match.group(1)}[{len(nets) - 1 - position}]"
                    connections[key] = net
            self.instances[name] = (cell, connections)

    def link(self, macros):
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if cell in macros:
                    output = macros[cell].ports.get(pin) == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    self.drivers[net] = ("cell", name, pin)


def trace(module, chain, macros, order=None, met=None):
    """Flops from scan_in[chain] to scan_out[chain], and whether the chain inverts.

    With a list as order, every flop, lockup latch, inverter and macro chain
    met is added to it as (kind, instance, cell, detail), from scan_out back.
    With a set as met, every instance passed, buffers included, is added to it.
    """
    net = f"scan_out[{chain}]"
    length, invert, seen = 0, 0, set()
    while net != f"scan_in[{chain}]":
        if net in seen or net not in module.drivers:
            raise SystemExit(f"chains: {module.name} chain {chain} is broken at net {net}")
        seen.add(net)
        kind, name, pin = module.drivers[net]
        if kind == "assign":
            net = pin
            continue
        cell, connections = module.instances[name]
        if met is not None:
            met.add((name, cell))
        if cell in macros:
            index = int(re.match(r"scan_out\[(\d+)\]$", pin).group(1))
            inner_length, inner_invert = macros[cell].chains[index]
            length += inner_length
            invert ^= inner_invert
            net = connections[f"scan_in[{index}]"]
            step = ("macro", name, cell, index)
        elif "SI" in connections:
            length += 1
            invert ^= pin == "QN"
            net = connections["SI"]
            step = ("flop", name, cell, pin)
        elif cell.startswith(("DLL", "DHL")):
            net = connections["D"]    # lockup latch, no cycle of its own
            step = ("latch", name, cell, "Q")
        elif cell.startswith(("BUF", "HB")):
            net = connections["A"]
            step = None
        elif cell.startswith("INV"):
            invert ^= 1
            net = connections["A"]
            step = ("inverter", name, cell, "Y")
        else:
            raise SystemExit(f"chains: {module.name} chain {chain} meets {cell} {name}")
        if order is not None and step:
            order.append(step)
    return length, invert


def driver_cell(module, net):
    """The cell that drives a net, through assigns; None for a port or an
    undriven net."""
    seen = set()
    while net in module.drivers and net not in seen:
        seen.add(net)
        kind, name, pin = module.drivers[net]
        if kind == "cell":
            return name
        net = pin
    return None


def check_spares(module, passed):
    """Spares stay off the chains, and each spare flop's clock, data and
    scan pins are tied."""
    faults = []
    for chain, met in enumerate(passed):
        for name, cell in sorted(met):
            if name.lstrip("\\").startswith("spare_"):
                faults.append(f"chain {chain} passes through spare {name} ({cell})")
    flops = 0
    for name, (cell, connections) in module.instances.items():
        if not name.lstrip("\\").startswith("spare_") or not cell.startswith(("SDF", "DFF")):
            continue
        flops += 1
        for pin in ("CLK", "SE", "SI", "D"):
            driver = driver_cell(module, connections[pin]) if pin in connections else None
            if driver is None or not module.instances[driver][0].startswith("TIE"):
                source = f"{driver} ({module.instances[driver][0]})" if driver else "no cell"
                faults.append(f"spare flop {name} {pin} is driven by {source}, not by a tie cell")
    if faults:
        raise SystemExit(f"chains: {module.name}: " + "; ".join(faults[:5])
                         + (f"; and {len(faults) - 5} more" if len(faults) > 5 else ""))
    print(f"{module.name}: {flops} spare flops, tied and on no chain")


def load(path, top):
    with open(path) as channel:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", channel.read(), flags=re.S)
    match = re.search(r"^\s*module\s+%s\b[^;]*;(.*?)^\s*endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        raise SystemExit(f"chains: no module {top} in {path}")
    return Module(top, match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="NAME=NETLIST")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    macros = {}
    for item in args.macro:
        name, path = item.split("=", 1)
        macros[name] = load_macro(path, name)

    design = load(args.netlist, args.top)
    design.link(macros)
    count = chain_count(design)
    passed = [set() for _ in range(count)]
    traced = [trace(design, chain, macros, met=passed[chain]) for chain in range(count)]
    check_spares(design, passed)
    with open(args.plusargs, "w") as channel:
        channel.write(f"+chains={count}\n")
        for chain, (length, invert) in enumerate(traced):
            print(f"{args.top} chain {chain}: {length} flops, {'inverting' if invert else 'not inverting'}")
            channel.write(f"+length_{chain}={length}\n+invert_{chain}={invert}\n")


def chain_count(module):
    count = len([port for port in module.ports if port.startswith("scan_out[")])
    if count == 0:
        raise SystemExit(f"chains: {module.name} has no scan_out port")
    return count


def load_macro(path, name):
    macro = load(path, name)
    macro.link({})
    passed = [set() for _ in range(chain_count(macro))]
    macro.chains = [trace(macro, chain, {}, met=passed[chain]) for chain in range(len(passed))]
    check_spares(macro, passed)
    for chain, (length, invert) in enumerate(macro.chains):
        print(f"{name} chain {chain}: {length} flops, {'inverting' if invert else 'not inverting'}")
    return macro


if __name__ == "__main__":
    main()
