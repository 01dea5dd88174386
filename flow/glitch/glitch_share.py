import argparse
import json
import pathlib
import re
import sys
import zlib
from collections import defaultdict

UNIT_PATTERN = r"^(?P<unit>lanes\[\d+\]\.u_lane\.pair\[\d+\]\.u_pair)\.(?P<reg>[A-Za-z_]\w*)"
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
            "supply0", "supply1", "tri", "parameter", "localparam"}


class InputError(Exception):
    pass


def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"no {what} file {path}")
    if path.stat().st_size == 0:
        raise InputError(f"{what} file {path} is empty")
    return path


# Net name without escapes
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# CELLS AND NETLIST

def read_cells(path):
    text = need_file(path, "cell model").read_text()
    cells = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        outputs, inputs = set(), set()
        for direction, names in re.findall(r"^\s*(output|input)\s+(?:reg\s+|wire\s+)?([^;]*);", body, re.M):
            (outputs if direction == "output" else inputs).update(pin.strip() for pin in names.split(",") if pin.strip())
        sequential = re.search(r"\baltos_(dff|latch)", body) is not None or re.search(r"\balways\s*@\s*\(\s*(pos|neg)edge", body) is not None
        cells[name] = (outputs, inputs, sequential)
    if not cells:
        raise InputError(f"no cell models in {path}")
    return cells


def read_netlist(path, top):
    text = need_file(path, "netlist").read_text()
    start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise InputError(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    header_end = body.index(";")
    ports = {"input": set(), "output": set()}
    instances = []
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if not match:
                raise InputError(f"{path}: unparsed port statement: {statement[:80]}")
            for name in match.group(5).split(","):
                name = plain(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.setdefault(match.group(1), set()).add(f"{name}[{bit}]")
                else:
                    ports.setdefault(match.group(1), set()).add(name)
            continue
        if head in ("wire", "reg"):
            continue
        if head in KEYWORDS:
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                raise InputError(f"{path}: unparsed connection .{pin}({net}) of {match.group(2)}")
            if net and not re.match(r"\d+'[bh]", net):
                pins[pin] = plain(net)
        instances.append((plain(match.group(2)), match.group(1), pins))
    if not instances:
        raise InputError(f"no instances in {top} of {path}")
    return ports, instances


class Design:
    def __init__(self, netlist, cells_path, top, unit_pattern):
        cells = read_cells(cells_path)
        self.ports, instances = read_netlist(netlist, top)
        self.master = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.sequential = set()
        unknown = set()
        for name, master, pins in instances:
            if master not in cells:
                unknown.add(master)
                continue
            outputs, inputs, sequential = cells[master]
            self.master[name] = master
            if sequential:
                self.sequential.add(name)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                elif pin in inputs:
                    self.loads[net].append((name, pin))
                else:
                    raise InputError(f"{netlist}: {master} has no pin {pin} (instance {name})")
        if unknown:
            raise InputError(f"{netlist}: no model for " + ", ".join(sorted(unknown)))
        self.outputs_of = defaultdict(list)
        for net, (name, pin) in self.driver.items():
            self.outputs_of[name].append(net)
        self.inputs_of = defaultdict(list)
        for net, loads in self.loads.items():
            for name, pin in loads:
                self.inputs_of[name].append((pin, net))

        # UNITS AND REGISTER GROUPS
        # The flat netlist keeps the hierarchy in register names only.
        pattern = re.compile(unit_pattern)
        self.register = {}
        for name in self.sequential:
            match = pattern.match(name)
            if match:
                self.register[name] = (match.group("unit"), match.group("reg"))
        if not self.register:
            raise InputError(f"{netlist}: no register matches the unit pattern {unit_pattern}")
        self.units = sorted({unit for unit, _ in self.register.values()})
        self.clock_nets = self._clock_nets()

    def _clock_nets(self):
        # Clock tree nets, back to the port
        work = [net for net, loads in self.loads.items()
                if any(name in self.sequential and pin in ("CLK", "GCLK") for name, pin in loads)]
        clock_nets = set()
        while work:
            net = work.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            gate = self.master[name].startswith("ICG")
            if name in self.sequential and not gate:
                continue
            work.extend(input_net for pin, input_net in self.inputs_of[name] if not gate or pin == "CLK")
        return clock_nets

    def reach(self):
        # Fan-out endpoints of each cell
        reached = {}
        for start in self.master:
            if start in self.sequential or start in reached:
                continue
            stack = [(start, False)]
            on_path = set()
            while stack:
                name, done = stack.pop()
                if done:
                    on_path.discard(name)
                    found = set()
                    for net in self.outputs_of[name]:
                        if net in self.ports["output"]:
                            found.add(None)
                        for load, pin in self.loads.get(net, []):
                            if load in self.sequential:
                                found.add(self.register.get(load) if pin == "D" else None)
                            else:
                                found |= reached[load]
                    reached[name] = frozenset(found)
                    continue
                if name in reached:
                    continue
                if name in on_path:
                    raise InputError(f"combinational loop through {name}")
                on_path.add(name)
                stack.append((name, True))
                for net in self.outputs_of[name]:
                    for load, _ in self.loads.get(net, []):
                        if load not in self.sequential and load not in reached:
                            stack.append((load, False))
        return reached

    def sources(self):
        # Feeding groups of each group
        inputs_of = self.inputs_of
        feeds = defaultdict(set)
        for register, (unit, group) in self.register.items():
            seen = set()
            work = [net for pin, net in inputs_of[register] if pin == "D"]
            while work:
                net = work.pop()
                if net in seen or net not in self.driver:
                    continue
                seen.add(net)
                name, _ = self.driver[net]
                if name in self.sequential:
                    if name in self.register and self.register[name][0] == unit and self.register[name][1] != group:
                        feeds[(unit, group)].add(self.register[name][1])
                    continue
                work.extend(input_net for _, input_net in inputs_of[name])
            feeds.setdefault((unit, group), set())
        return feeds

    def unit_nets(self):
        # STAGES
        feeds = self.sources()
        stage = {}

        def stage_of(key, trail=()):
            if key in stage:
                return stage[key]
            if key in trail:
                raise InputError(f"register groups feed each other in a loop: {key}")
            unit, _ = key
            before = [stage_of((unit, group), trail + (key,)) for group in feeds[key]]
            stage[key] = 1 + max(before, default=0)
            return stage[key]

        for key in feeds:
            stage_of(key)

        # NETS
        # A cell belongs to a unit only when its fan-out reaches that unit's
        # registers and nothing else. Cells that reach more are counted
        # apart as shared.
        nets = {}
        unloaded = set()

        def add(net, entry):
            if net in self.clock_nets:
                return
            if not self.loads.get(net) and net not in self.ports["output"]:
                unloaded.add(net)
                return
            nets[net] = entry

        for register, (unit, group) in self.register.items():
            for net in self.outputs_of[register]:
                add(net, (unit, "register", stage[(unit, group)]))
        shared = 0
        for name, endpoints in self.reach().items():
            if not endpoints:
                continue
            units = {endpoint[0] if endpoint else None for endpoint in endpoints}
            if len(units) != 1 or None in units:
                if any(endpoints):
                    shared += 1
                    stages = {stage[endpoint] for endpoint in endpoints if endpoint}
                    label = stages.pop() if len(stages) == 1 else "mixed"
                    for net in self.outputs_of[name]:
                        add(net, (None, "shared", label))
                continue
            unit = units.pop()
            stages = {stage[endpoint] for endpoint in endpoints}
            label = stages.pop() if len(stages) == 1 else "mixed"
            for net in self.outputs_of[name]:
                add(net, (unit, "logic", label))
        return nets, shared, stage, len(unloaded)


# PARASITICS AND LOADS

# SPEF total per net, fF
def read_spef(path, wanted):
    path = need_file(path, "parasitics")
    scale = None
    names = {}
    capacitances = {}
    section = None
    with open(path, errors="replace") as channel:
        for number, line in enumerate(channel, 1):
            if line.startswith("*C_UNIT"):
                parts = line.split()
                unit = {"PF": 1e3, "FF": 1.0}.get(parts[2].upper()) if len(parts) == 3 else None
                if unit is None:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                scale = float(parts[1]) * unit
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                parts = line.split()
                if len(parts) != 3:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                name = parts[1]
                name = names.get(name, name) if name.startswith("*") else plain(name)
                if name.startswith("*"):
                    raise InputError(f"{path}:{number}: {parts[1]} is not in the name map")
                if name in wanted:
                    try:
                        capacitances[name] = float(parts[2])
                    except ValueError:
                        raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
                parts = line.split(None, 1)
                if len(parts) != 2 or not parts[0][1:].isdigit():
                    if parts and parts[0][1:].isalpha():
                        section = None
                        continue
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                names[parts[0]] = plain(parts[1])
            elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                section = None
    if scale is None:
        raise InputError(f"{path}: no *C_UNIT line")
    if not capacitances:
        raise InputError(f"{path}: none of the pair units' nets has parasitics")
    return {name: value * scale for name, value in capacitances.items()}


def read_loads(path, wanted):
    path = need_file(path, "load table")
    loads = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if line.startswith("#") or not line.strip():
                continue
            parts = line.split()
            if len(parts) != 4:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            name = plain(parts[0])
            if name in wanted:
                try:
                    loads[name] = float(parts[3])
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    return loads


# VCD

class Run:
    def __init__(self, path, scope, wanted, clock, marker):
        self.path = need_file(path, "VCD")
        self.scope = scope
        self.wanted = wanted
        self.clock = clock
        self.marker = marker
        self.toggles = defaultdict(int)
        self.x_changes = defaultdict(int)
        self.settled = {}
        self.window = [None, None]
        self.edges = 0
        self._read()

    def _read(self):
        bits = {}      # identifier to (net, bit index from the right)
        widths = {}
        marker_id = None
        clock_id = None
        scope = []
        value = {}
        before = {}    # values before the current time step
        in_header = True
        skip_block = None
        time = None
        dumping = True
        hashes = {}
        names_seen = set()

        # A net that changes several times within one time step counts its
        # value before the step against its value after it, so that the
        # zero-delay run's zero-width pulses do not count.
        def close_step():
            nonlocal time
            if time is None:
                return
            inside = marker_id is not None and value.get(marker_id) == "1"
            closing = False
            if marker_id in before and before[marker_id] != value.get(marker_id):
                if value.get(marker_id) == "1":
                    self.window[0] = time
                elif before[marker_id] == "1":
                    self.window[1] = time
                    closing = True
            if (inside or closing) and clock_id is not None and before.get(clock_id) == "0" \
                    and value.get(clock_id) == "1":
                # Values just before the edge, kept as one running hash per net
                if inside:
                    self.edges += 1
                for identifier in hashes:
                    old = before.get(identifier, value.get(identifier))
                    hashes[identifier] = zlib.crc32(old.encode(), hashes[identifier])
            if inside:
                for identifier, old in before.items():
                    new = value[identifier]
                    if old == new or identifier not in bits:
                        continue
                    width = len(new)
                    for net, index in bits[identifier]:
                        old_bit = old[width - 1 - index] if index < len(old) else old[0]
                        new_bit = new[width - 1 - index]
                        if old_bit == new_bit:
                            continue
                        if old_bit in "01" and new_bit in "01":
                            self.toggles[net] += 1
                        else:
                            self.x_changes[net] += 1
            before.clear()

        def change(identifier, new):
            if identifier not in value and identifier not in bits and identifier not in (marker_id, clock_id):
                return
            if identifier not in before:
                before[identifier] = value.get(identifier, "x" * len(new))
            value[identifier] = new

        with open(self.path, errors="replace") as channel:
            for number, line in enumerate(channel, 1):
                line = line.strip()
                if not line:
                    continue
                if skip_block:
                    if line.endswith("$end"):
                        skip_block = None
                    continue
                if in_header:
                    words = line.split()
                    if words[0] == "$scope":
                        scope.append(words[2])
                    elif words[0] == "$upscope":
                        scope.pop()
                    elif words[0] == "$var":
                        if words[-1] != "$end" or len(words) < 6:
                            raise InputError(f"{self.path}:{number}: unparsed line: {line}")
                        width, identifier, name = int(words[2]), words[3], plain(words[4])
                        path = ".".join(scope)
                        if path == self.scope:
                            widths[identifier] = width
                            bit_range = words[5] if len(words) == 7 else None
                            if name == self.clock:
                                clock_id = identifier
                            if bit_range:
                                match = re.match(r"\[(\d+):(\d+)\]$", bit_range)
                                if not match:
                                    raise InputError(f"{self.path}:{number}: unparsed line: {line}")
                                high, low = int(match.group(1)), int(match.group(2))
                                step = -1 if high >= low else 1
                                for offset, bit in enumerate(range(high, low + step, step)):
                                    net = f"{name}[{bit}]"
                                    if net in self.wanted:
                                        bits.setdefault(identifier, []).append((net, width - 1 - offset))
                                        names_seen.add(net)
                            elif name in self.wanted:
                                bits.setdefault(identifier, []).append((name, 0))
                                names_seen.add(name)
                        elif name == self.marker[1] and path == self.marker[0]:
                            marker_id = identifier
                    elif words[0] == "$enddefinitions":
                        in_header = False
                        if marker_id is None:
                            raise InputError(f"{self.path}: no window register {'.'.join(self.marker)}")
                        if clock_id is None:
                            raise InputError(f"{self.path}: no clock {self.clock} in scope {self.scope}")
                        if not bits:
                            raise InputError(f"{self.path}: no pair-unit nets in scope {self.scope}")
                        missing = self.wanted - names_seen
                        if missing:
                            raise InputError(f"{self.path}: {len(missing)} pair-unit nets are not dumped, "
                                             f"such as {sorted(missing)[0]}")
                        hashes = {identifier: 0 for identifier in bits}
                    elif words[0] in ("$date", "$version", "$timescale", "$comment"):
                        if words[-1] != "$end":
                            skip_block = words[0]
                        if words[0] == "$timescale":
                            if "$end" not in words:
                                raise InputError(f"{self.path}:{number}: timescale over several lines")
                            unit = "".join(words[1:words.index("$end")])
                            if unit != "1ps":
                                raise InputError(f"{self.path}: timescale {unit}, 1ps wanted")
                    else:
                        raise InputError(f"{self.path}:{number}: unparsed line: {line}")
                    continue
                head = line[0]
                if head == "#":
                    if not line[1:].isdigit():
                        raise InputError(f"{self.path}:{number}: unparsed line: {line}")
                    close_step()
                    if time is not None and int(line[1:]) < time:
                        raise InputError(f"{self.path}:{number}: time goes back from {time} to {line[1:]}")
                    time = int(line[1:])
                elif head in "01xXzZ":
                    if dumping:
                        change(line[1:], head.lower())
                elif head in "bB":
                    parts = line[1:].split()
                    if len(parts) != 2 or not re.fullmatch(r"[01xXzZ]+", parts[0]):
                        raise InputError(f"{self.path}:{number}: unparsed line: {line}")
                    if dumping:
                        identifier = parts[1]
                        new = parts[0].lower()
                        width = widths.get(identifier, len(new))
                        if len(new) > width:
                            raise InputError(f"{self.path}:{number}: {len(new)} bits for a {width}-bit variable")
                        if len(new) < width:
                            new = (("x" if new[0] == "x" else "z" if new[0] == "z" else "0") * (width - len(new))) + new
                        change(identifier, new)
                elif head in "rR":
                    raise InputError(f"{self.path}:{number}: real values are not expected: {line}")
                elif line.startswith("$dumpoff"):
                    close_step()
                    dumping = False
                    time = None
                    if not line.endswith("$end"):
                        skip_block = "$dumpoff"
                elif line.startswith("$dumpon"):
                    raise InputError(f"{self.path}:{number}: the dump restarts, but a VCD holds one window")
                elif line.startswith("$dumpvars") or line.startswith("$dumpall"):
                    if line.endswith("$end") and line != "$dumpvars $end":
                        raise InputError(f"{self.path}:{number}: unparsed line: {line}")
                elif line == "$end":
                    pass
                elif line.startswith("$comment"):
                    if not line.endswith("$end"):
                        skip_block = "$comment"
                else:
                    raise InputError(f"{self.path}:{number}: unparsed line: {line}")
        close_step()
        if in_header:
            raise InputError(f"{self.path}: the header does not end")
        if self.window[0] is None:
            raise InputError(f"{self.path}: the window never opens")
        if self.window[1] is None:
            raise InputError(f"{self.path}: the window never closes (run ended early?)")
        if self.edges == 0:
            raise InputError(f"{self.path}: no clock edge inside the window")
        self.settled = {}
        for identifier, nets in bits.items():
            for net, _ in nets:
                self.settled[net] = (hashes[identifier], len(nets) > 1)


# Timing-check violations before and in the window
def read_timing_checks(path, window):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"no timing-check list {path}")
    before, inside = 0, []
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["time_ps", "instance", "check"]:
            raise InputError(f"{path}:1: unparsed header: {' '.join(header)}")
        for number, line in enumerate(channel, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 3 or not parts[0].isdigit():
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            time, instance, check = parts
            if int(time) < window[0]:
                before += 1
            else:
                inside.append((int(time), instance, check))
    return before, inside


# REPORT

def share(extra, total):
    return 100.0 * extra / total if total else float("nan")


class Tally:
    def __init__(self):
        self.zero = 0
        self.delayed = 0
        self.zero_wire = 0.0       # transitions times wire fF
        self.delayed_wire = 0.0
        self.zero_total = 0.0      # transitions times wire and pin fF
        self.delayed_total = 0.0
        self.nets = 0

    def add(self, zero, delayed, wire_ff, total_ff):
        self.zero += zero
        self.delayed += delayed
        self.zero_wire += zero * wire_ff
        self.delayed_wire += delayed * wire_ff
        self.zero_total += zero * total_ff
        self.delayed_total += delayed * total_ff
        self.nets += 1

    def values(self):
        return [self.zero, self.delayed, self.zero_wire, self.delayed_wire,
                self.zero_total, self.delayed_total, self.nets]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models of the runs")
    parser.add_argument("--top", default="wmf_tile")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--loads", help="table of net, wire_ff, pin_ff, total_ff")
    parser.add_argument("--zero", required=True, help="VCD of the zero-delay run")
    parser.add_argument("--delayed", required=True, help="VCD of the annotated run")
    parser.add_argument("--scope", default="glitch_top.bench.dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--marker", default="glitch_top.window_open")
    parser.add_argument("--unit-pattern", default=UNIT_PATTERN)
    parser.add_argument("--timing-checks", required=True,
                        help="violations of the annotated run, as time_ps, instance and check")
    parser.add_argument("--vdd", type=float, default=0.7)
    parser.add_argument("--label", default="")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # INPUTS
    for name in ("netlist", "cells", "spef", "zero", "delayed"):
        need_file(getattr(args, name), name)
    marker = args.marker.rsplit(".", 1)
    if len(marker) != 2:
        raise InputError(f"--marker {args.marker} names no scope")

    design = Design(args.netlist, args.cells, args.top, args.unit_pattern)
    nets, shared, stage, unloaded = design.unit_nets()
    if not nets:
        raise InputError("no pair-unit nets found in the netlist")
    wanted = set(nets)
    wire = read_spef(args.spef, wanted)
    missing = wanted - set(wire)
    if missing:
        raise InputError(f"{args.spef}: {len(missing)} pair-unit nets have no parasitics, such as {sorted(missing)[0]}")
    total = read_loads(args.loads, wanted) if args.loads else None
    if total is not None and wanted - set(total):
        raise InputError(f"{args.loads}: {len(wanted - set(total))} pair-unit nets have no load")

    # RUNS
    zero = Run(args.zero, args.scope, wanted, args.clock, marker)
    delayed = Run(args.delayed, args.scope, wanted, args.clock, marker)
    if zero.edges != delayed.edges:
        raise InputError(f"the windows differ: {zero.edges} clock edges in {args.zero}, {delayed.edges} in {args.delayed}")
    differ = sorted(net for net in wanted if zero.settled[net] != delayed.settled[net])
    violations = read_timing_checks(args.timing_checks, delayed.window)

    # TALLIES
    tallies = defaultdict(Tally)
    rows = []
    for net in sorted(wanted):
        unit, kind, stage_label = nets[net]
        zero_count, delayed_count = zero.toggles[net], delayed.toggles[net]
        wire_ff = wire[net]
        total_ff = total[net] if total is not None else 0.0
        rows.append((net, unit, kind, stage_label, zero_count, delayed_count, wire_ff, total_ff,
                     zero.x_changes[net], delayed.x_changes[net]))
        if kind == "shared":
            keys = ["shared, not in all"]
        else:
            keys = ["all", f"{kind} stage {stage_label}", f"unit {unit}"]
            keys.append("logic, all stages" if kind == "logic" else "register outputs, all stages")
        for key in keys:
            tallies[key].add(zero_count, delayed_count, wire_ff, total_ff)

    def line(key):
        tally = tallies[key]
        text = (f"{key:<34} {tally.nets:6d} {tally.zero:10d} {tally.delayed:10d} "
                f"{share(tally.delayed - tally.zero, tally.delayed):7.2f}% "
                f"{share(tally.delayed_wire - tally.zero_wire, tally.delayed_wire):7.2f}%")
        if total is not None:
            text += f" {share(tally.delayed_total - tally.zero_total, tally.delayed_total):7.2f}%"
        return text

    units = sorted(key for key in tallies if key.startswith("unit "))
    unit_shares = [share(tallies[key].delayed - tallies[key].zero, tallies[key].delayed) for key in units]
    stage_keys = sorted((key for key in tallies if " stage " in key and not key.startswith("shared")),
                        key=lambda key: (key.split()[0], key.split()[-1]))
    stage_names = defaultdict(set)
    for (unit, group), number in stage.items():
        stage_names[number].add(group)

    counted = sum(1 for net in wanted if nets[net][1] != "shared")
    seconds = (delayed.window[1] - delayed.window[0]) * 1e-12

    def power(femtofarad_transitions):
        return 0.5 * femtofarad_transitions * 1e-15 * args.vdd ** 2 / seconds * 1e3

    x_zero = sum(zero.x_changes[net] for net in wanted)
    x_delayed = sum(delayed.x_changes[net] for net in wanted)
    whole = tallies["all"]

    # SUMMARY
    report = [
        f"glitch share of the pair units{(' (' + args.label + ')') if args.label else ''}",
        f"netlist {args.netlist}, parasitics {args.spef}",
        f"zero delay {args.zero}, delayed {args.delayed}",
        f"window: {delayed.edges} clock edges, {delayed.window[0]} to {delayed.window[1]} ps "
        f"(zero-delay run {zero.window[0]} to {zero.window[1]} ps)",
        f"units: {len(design.units)}; nets counted: {counted} "
        f"({sum(1 for net in wanted if nets[net][1] == 'register')} register outputs, "
        f"{sum(1 for net in wanted if nets[net][1] == 'logic')} logic); "
        f"outputs that drive nothing, left out: {unloaded}",
        f"left out as shared: {shared} cells, whose fan-out reaches more than one unit or other logic "
        f"as well (their {sum(1 for net in wanted if nets[net][1] == 'shared')} nets are the row 'shared, not in all')",
        "stages: " + "; ".join(f"{number}: {', '.join(sorted(stage_names[number]))}" for number in sorted(stage_names)),
        f"values before each edge, delayed against zero delay: {len(differ)} of {len(wanted)} nets differ",
        f"transitions to or from x or z in the window: {x_zero} zero delay, {x_delayed} delayed",
        f"timing checks of the delayed run: {violations[0]} violations before the window, "
        f"{len(violations[1])} from its opening on",
        "",
        f"{'nets':<34} {'count':>6} {'zero':>10} {'delayed':>10} {'share':>8} {'wire C':>8}"
        + (f" {'wire+pin':>8}" if total is not None else ""),
        line("all"),
        line("logic, all stages"),
        line("register outputs, all stages"),
    ] + [line(key) for key in stage_keys] + [line("shared, not in all")] * ("shared, not in all" in tallies) + [
        "",
        f"per unit: share from {min(unit_shares):.2f}% to {max(unit_shares):.2f}% over {len(units)} units",
    ] + ([] if total is None else [
        f"net switching power of the counted nets, 1/2 C V^2 per transition at {args.vdd} V over the window "
        f"({seconds * 1e9:.1f} ns), wire+pin C:",
        f"  zero delay {power(whole.zero_total):.3f} mW, delayed {power(whole.delayed_total):.3f} mW, "
        f"glitch {power(whole.delayed_total - whole.zero_total):.3f} mW (no cell internal power, no clock)",
    ]) + [
        "",
        "share = (delayed - zero) / delayed transitions; wire C weighs each net's transitions by its",
        "parasitics' total capacitance, wire+pin by that and its input pins' capacitance.",
    ]
    text = "\n".join(report) + "\n"
    print(text, end="")

    # CHECKS
    # The annotated run must compute what the zero-delay run computes, or
    # its count is not trusted, so no figures are written then.
    failures = []
    if violations[1]:
        time, instance, check = violations[1][0]
        failures.append(f"{len(violations[1])} timing-check violations from the window's opening on, "
                        f"the first {check} on {instance} at {time} ps")
    if differ:
        failures.append(f"{len(differ)} nets hold other values before a clock edge in the delayed run, "
                        f"such as {differ[0]}, so the runs do not compute the same")
    if whole.delayed == 0:
        failures.append("no transition of a pair-unit net in the delayed run's window")
    if failures:
        for failure in failures:
            print(f"glitch: FAIL, {failure}", file=sys.stderr)
        return 1

    # OUTPUT
    out = pathlib.Path(args.output)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "nets.csv", "w") as channel:
        channel.write("net,unit,kind,stage,zero_toggles,delayed_toggles,wire_ff,total_ff,zero_x,delayed_x\n")
        for row in rows:
            channel.write(",".join(str(value) for value in row) + "\n")
    (out / "summary.txt").write_text(text)
    (out / "summary.json").write_text(json.dumps({
        "label": args.label,
        "edges": delayed.edges,
        "window_ps": delayed.window,
        "nets": counted,
        "shared_cells_left_out": shared,
        "unloaded_outputs_left_out": unloaded,
        "differing_nets": len(differ),
        "violations_before_window": violations[0],
        "violations_in_window": len(violations[1]),
        "zero_toggles": whole.zero,
        "delayed_toggles": whole.delayed,
        "share_percent": share(whole.delayed - whole.zero, whole.delayed),
        "share_wire_cap_percent": share(whole.delayed_wire - whole.zero_wire, whole.delayed_wire),
        "share_total_cap_percent": (share(whole.delayed_total - whole.zero_total, whole.delayed_total)
                                    if total is not None else None),
        "net_power_mw": [power(whole.zero_total), power(whole.delayed_total)] if total is not None else None,
        "x_changes": [x_zero, x_delayed],
        "groups": {key: tally.values() for key, tally in tallies.items()},
    }, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"glitch: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
