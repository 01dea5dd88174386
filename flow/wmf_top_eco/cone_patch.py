#!/usr/bin/env python3
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BOUNDARY_MASTERS = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "wmf_tile")

STATEMENT_KEYWORDS = ("module", "endmodule", "wire", "assign", "input", "output", "inout")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)$")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def statements(path):
    """The netlist's statements, comments dropped, with their whitespace
    folded."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = text.replace("endmodule", ";")
    for statement in text.split(";"):
        yield " ".join(statement.split())


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and ports as {net: direction}."""
    instances = {}
    ports = {}
    for statement in statements(path):
        if not statement:
            continue
        match = PORT.match(statement)
        if match:
            direction, width, name = match.groups()
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        if statement.split()[0] in STATEMENT_KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"cone_patch: {path}: cannot read '{statement[:80]}'")
        name = unescape(match.group(2))
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            if net.startswith("{"):
                # A bus pin's bits, most significant first
                bits = [unescape(b.strip()) for b in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        instances[name] = (match.group(1), pins)
    return instances, ports


def is_boundary(master):
    return master.startswith(BOUNDARY_MASTERS)


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def drivers_of(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    # A net that no cell drives is driven by a macro's output pin.
    for name, (master, pins) in instances.items():
        if master.startswith(("fakeram", "wmf_tile")):
            for pin, net in pins.items():
                drivers.setdefault(net, (name, pin))
    return drivers


def cone(register, instances, drivers, ports):
    """The combinational cells behind a register's data pins, and the
    boundary points (instance, pin) or ports where the cone starts."""
    cells = []
    sources = set()
    seen = set()
    _, pins = instances[register]
    stack = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "CLK"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            sources.add(("port", net))
            continue
        if net not in drivers:
            raise SystemExit(f"cone_patch: net {net} in the cone of {register} has no driver")
        name, pin = drivers[net]
        master, cell_pins = instances[name]
        if is_boundary(master):
            sources.add((name, pin))
            continue
        cells.append(name)
        stack.extend(n for p, n in cell_pins.items() if p not in OUTPUT_PINS)
    return cells, sources


# NEW COUNTER
# Synthesis builds the counter's carry logic nine to twelve gates deep, with
# the event at its start, and the event comes last: result_sent crosses the
# die to the register block in about 300 ps. The new counter is therefore
# built here with the event entering at the end. Every bit's toggled value
# is formed from the flops alone, and the event selects it or the held
# value in one AOI22, whose output a NOR2 with the reset turns into D. The
# upper half does the same with the event and lower_full. The flops give QN
# only.
COUNTER = "u_regs.u_out_stalls."
EVENT_VALID = "u_collect.valid_delayed$_DFF_P_"
EVENT_SENT = ("u_collect.result_sent$_SDFF_PP0_", "QN")
COUNTER_RESET = ("logic_rst_n$_DFF_P_", "QN")
CELL = {
    "inv": "INVx1_ASAP7_75t_R", "nand2": "NAND2xp5_ASAP7_75t_R", "nor2": "NOR2xp33_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R", "and3": "AND3x1_ASAP7_75t_R", "and4": "AND4x1_ASAP7_75t_R",
    "xor2": "XOR2xp5_ASAP7_75t_R", "aoi22": "AOI22xp5_ASAP7_75t_R",
}
INPUTS = {"inv": "A", "nand2": "AB", "nor2": "AB", "and2": "AB", "and3": "ABC", "and4": "ABCD", "xor2": "AB"}


class Counter:
    """Cells of the new counter as (name, master, {pin: reference})."""

    def __init__(self, register_output, event_valid, event_sent, reset):
        self.cells = []
        self.output = register_output
        self.reset = reset
        valid = self.gate("inv", "stall_valid", event_valid)
        self.event_n = self.gate("nand2", "stall_event_n", valid, event_sent)
        self.event = self.gate("inv", "stall_event", self.event_n)
        self.d = {}

    def gate(self, kind, name, *inputs):
        pins = dict(zip(INPUTS[kind], inputs))
        pins["Y"] = f"net {{eco_{name}_y}}"
        self.cells.append((f"eco_{name}", CELL[kind], pins))
        return pins["Y"]

    def all_of(self, name, terms):
        """AND of one to four terms."""
        if len(terms) == 1:
            return terms[0]
        return self.gate(f"and{len(terms)}", name, *terms)

    def select(self, name, event, event_n, toggled, held):
        low = f"net {{eco_{name}_select_y}}"
        self.cells.append((f"eco_{name}_select", CELL["aoi22"],
                           {"A1": event, "A2": toggled, "B1": event_n, "B2": held, "Y": low}))
        return self.gate("nor2", name, self.reset, low)

    def half(self, half, event, event_n):
        """Sixteen bits that step on the event. Returns the values of the
        flops, for the full flag."""
        value_n = [self.output(f"{half}[{i}]") for i in range(16)]
        value = [self.gate("inv", f"{half}_{i}", value_n[i]) for i in range(16)]
        groups = [self.all_of(f"{half}_group_{k}", value[4 * k:4 * k + 4]) for k in range(4)]
        below = {1: groups[0], 2: self.all_of(f"{half}_below_2", groups[:2]),
                 3: self.all_of(f"{half}_below_3", groups[:3])}
        for i in range(16):
            group, place = divmod(i, 4)
            terms = ([below[group]] if group else []) + \
                    ([self.all_of(f"{half}_inside_{i}", value[4 * group:i])] if place else [])
            if not terms:
                toggled = value_n[i]
            else:
                carry = self.all_of(f"{half}_carry_{i}", terms) if len(terms) > 1 else terms[0]
                toggled = self.gate("xor2", f"{half}_toggled_{i}", value[i], carry)
            self.d[f"{half}[{i}]"] = self.select(f"{half}_next_{i}", event, event_n, toggled, value[i])
        return value_n, value, groups

    def build(self, full_n):
        lower_n, lower, groups = self.half("lower", self.event, self.event_n)
        upper_event = self.gate("nor2", "upper_event", self.event_n, full_n)
        upper_event_n = self.gate("inv", "upper_event_n", upper_event)
        self.half("upper", upper_event, upper_event_n)

        # lower_full is set when the next lower half is all ones: all ones
        # now without the event, or all ones but bit 0 with it.
        all_ones = self.all_of("lower_all_ones", groups)
        first_group = self.gate("and4", "lower_group_0_bit_0_low", lower_n[0], lower[1], lower[2], lower[3])
        all_but_0 = self.gate("and4", "lower_all_but_0", first_group, *groups[1:])
        self.d["lower_full"] = self.select("lower_full_next", self.event, self.event_n, all_but_0, all_ones)


def tcl_name(name):
    return "{" + name + "}"


def main():
    released_path, changed_path = sys.argv[1:3]
    released, _ = read_netlist(released_path)
    changed, ports = read_netlist(changed_path)
    drivers = drivers_of(changed)

    released_registers = {n for n, (m, _) in released.items() if is_boundary(m)}
    changed_registers = {n for n, (m, _) in changed.items() if is_boundary(m)}
    new_registers = sorted(changed_registers - released_registers)
    lost = sorted(released_registers - changed_registers)
    if lost:
        raise SystemExit(f"cone_patch: released registers missing from the new netlist: {lost[:10]}")
    if any(not is_register(changed[n][0]) for n in new_registers):
        raise SystemExit("cone_patch: the change adds a clock gate or macro, which this stage does not place")

    # CONES OF THE NEW REGISTERS
    # The counter's registers take the cone built above, all others the
    # patched netlist's.
    counter_registers = [r for r in new_registers if r.startswith(COUNTER)]
    cells = []
    sources = set()
    for register in new_registers:
        if register in counter_registers:
            continue
        register_cells, register_sources = cone(register, changed, drivers, ports)
        cells.extend(c for c in register_cells if c not in cells)
        sources |= register_sources
    unknown = sorted(s for s in sources if s[0] != "port" and s[0] not in released and s[0] not in new_registers)
    if unknown:
        raise SystemExit(f"cone_patch: cones start at cells that the released design lacks: {unknown[:10]}")

    # RELEASED REGISTERS THAT NOW READ A NEW ONE
    widened = []
    for register in sorted(changed_registers - set(new_registers)):
        if not is_register(changed[register][0]):
            continue
        _, register_sources = cone(register, changed, drivers, ports)
        if any(s[0] in new_registers for s in register_sources):
            widened.append(register)

    # NETS
    # A net of the cones keeps its source where that source is released or
    # a port, and is otherwise new.
    def reference(net):
        if net in ports:
            return f"port {tcl_name(net)}"
        name, pin = drivers[net]
        if name in new_registers or name in cells:
            return f"net {tcl_name('eco_net_' + net.strip('_'))}"
        return f"from {tcl_name(name)} {pin}"

    def clock_reference(net):
        if net in ports:
            return f"clock port {tcl_name(net)}"
        name, _ = drivers[net]
        return f"clock {tcl_name(name)}"

    def counter_output(bit):
        register = next(r for r in counter_registers if r.startswith(COUNTER + bit + "$"))
        return reference(changed[register][1]["QN"])

    counter = Counter(counter_output, reference(changed[EVENT_VALID][1]["QN"]),
                      f"from {tcl_name(EVENT_SENT[0])} {EVENT_SENT[1]}",
                      f"from {tcl_name(COUNTER_RESET[0])} {COUNTER_RESET[1]}")
    counter.build(counter_output("lower_full"))
    if len(counter.d) != len(counter_registers):
        raise SystemExit(f"cone_patch: {len(counter.d)} counter bits built for {len(counter_registers)} registers")

    print(f"# Generated by flow/wmf_top_eco/cone_patch.py from {released_path} and {changed_path}.")
    print(f"set eco_new_registers {{{' '.join(tcl_name(n) for n in new_registers)}}}")
    print(f"set eco_widened_registers {{{' '.join(tcl_name(n) for n in widened)}}}")
    print("set eco_cells {")
    for name in new_registers + cells:
        master, pins = changed[name]
        if name in new_registers:
            new_name = name
        else:
            new_name = "eco_" + name.strip("_")
        items = []
        counter_bit = name[len(COUNTER):].split("$")[0] if name in counter_registers else None
        for pin, net in sorted(pins.items()):
            if pin == "D" and counter_bit:
                items.append(f"D {{{counter.d[counter_bit]}}}")
            elif pin == "CLK" and name in new_registers:
                items.append(f"{pin} {{{clock_reference(net)}}}")
            elif pin in OUTPUT_PINS:
                items.append(f"{pin} {{{reference(net)}}}" if net in drivers else f"{pin} {{}}")
            else:
                items.append(f"{pin} {{{reference(net)}}}")
        print(f"  {{{tcl_name(new_name)} {master} {{{' '.join(items)}}}}}")
    for name, master, pins in counter.cells:
        items = " ".join(f"{pin} {{{ref}}}" for pin, ref in pins.items())
        print(f"  {{{tcl_name(name)} {master} {{{items}}}}}")
    print("}")
    print(f"# {len(new_registers)} new registers, {len(cells)} cells in their cones from the patched netlist, "
          f"{len(counter.cells)} built for the counter and its event, "
          f"{len(widened)} released registers read a new one")


if __name__ == "__main__":
    main()
