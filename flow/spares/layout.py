import math
import os
import re

LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"
CELL_LEFS = [f"{LEF_DIR}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SRAM_LEF = f"{LEF_DIR}/fakeram7_2048x39.lef"
TILE_LEF = "build/wmf_tile/views/wmf_tile.lef"

SPARE = re.compile(r"spare_(.+)_([a-z]+)(\d+)$")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")


class ReadError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.directions = {}
        self.uses = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items()
                if direction == "INPUT" and self.uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "OUTPUT"]

    def is_standard_cell(self):
        """Logic, tie and sequential cells: class CORE but for well taps and
        spacers, and no fill or decap by name."""
        if self.kind not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            return False
        return not self.name.startswith(("FILLER", "DECAP", "TAPCELL"))


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise ReadError(f"{path} is missing")
        macro = pin = None
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = Master(words[1])
                    masters[macro.name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                    if macro.width is None:
                        raise ReadError(f"{path}:{number}: {macro.name} has no SIZE")
                    macro = pin = None
                elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.directions[pin] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro.uses[pin] = words[1]
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    try:
                        macro.width, macro.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
    return masters


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Layout:
    """Components, nets and port directions of one DEF. Names are kept as
    the DEF writes them, with escaped brackets."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.components = {}
        self.nets = {}
        self.net_of = {}
        self.ports = {}
        self.read()

    def read(self):
        if not os.path.exists(self.path):
            raise ReadError(f"{self.path} is missing")
        section = None
        expected = {}
        statement = []
        net = None
        in_connections = False
        port = None
        with open(self.path) as channel:
            for number, line in enumerate(channel, 1):
                stripped = line.strip()
                if not stripped:
                    continue
                head = stripped.split(None, 1)[0]

                # SECTIONS
                if head == "END" and stripped in ("END COMPONENTS", "END NETS", "END PINS", "END SPECIALNETS"):
                    if statement:
                        raise ReadError(f"{self.path}:{number}: statement left open before {stripped}")
                    section = None
                    continue
                if section is None:
                    words = stripped.split()
                    if head in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and len(words) == 3:
                        section = head
                        expected[head] = int(words[1])
                    elif head == "DESIGN":
                        self.design = words[1]
                    elif head == "UNITS":
                        self.dbu = int(words[3])
                    continue

                # COMPONENTS
                if section == "COMPONENTS":
                    statement.append(stripped)
                    if stripped.endswith(";"):
                        self.component(" ".join(statement), number)
                        statement = []

                # NETS
                # Only the connections are read, up to the first '+'. The
                # routing that follows is skipped line by line.
                elif section == "NETS":
                    if head == "-":
                        words = stripped.split()
                        net = words[1]
                        if net in self.nets:
                            raise ReadError(f"{self.path}:{number}: net {net} given twice")
                        self.nets[net] = []
                        in_connections = True
                        rest = words[2:]
                    elif in_connections:
                        rest = stripped.split()
                    else:
                        continue
                    if in_connections:
                        in_connections = self.connections(net, rest, number)

                # PINS
                elif section == "PINS":
                    words = stripped.split()
                    if head == "-":
                        port = words[1]
                        self.ports[port] = None
                    if "DIRECTION" in words and port is not None:
                        self.ports[port] = words[words.index("DIRECTION") + 1]

        if self.design is None or self.dbu is None:
            raise ReadError(f"{self.path}: no DESIGN or UNITS line")
        for section, name in (("COMPONENTS", "components"), ("NETS", "nets")):
            if section not in expected:
                raise ReadError(f"{self.path}: no {section} section")
            found = len(getattr(self, name))
            if found != expected[section]:
                raise ReadError(f"{self.path}: {section} announces {expected[section]}, {found} read")

    def component(self, text, number):
        words = text.rstrip(";").split()
        if len(words) < 3 or words[0] != "-":
            raise ReadError(f"{self.path}:{number}: cannot read '{text[:80]}'")
        name, master = words[1], words[2]
        x = y = orient = status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
                except (IndexError, ValueError):
                    raise ReadError(f"{self.path}:{number}: cannot read the place in '{text[:80]}'")
                status = word
            elif word == "UNPLACED":
                status = word
        if name in self.components:
            raise ReadError(f"{self.path}:{number}: component {name} given twice")
        self.components[name] = Component(name, master, x, y, orient, status)

    def connections(self, net, words, number):
        """Reads '( inst pin )' groups; False once the connections end."""
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("+", ";"):
                return False
            close = words.index(")", index) if word == "(" and ")" in words[index:] else -1
            # A group holds the instance and the pin, and may add options after a
            # plus sign, but never another group.
            if close < index + 3 or (close > index + 3 and words[index + 3] != "+") or "(" in words[index + 1:close]:
                raise ReadError(f"{self.path}:{number}: cannot read the connections of net {net}")
            instance, pin = words[index + 1], words[index + 2]
            self.nets[net].append((instance, pin))
            self.net_of[(instance, pin)] = net
            index = close + 1
        return True

    # PLACES IN MICRONS
    def box(self, component, masters):
        master = masters[component.master]
        width, height = master.width, master.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component.x / self.dbu, component.y / self.dbu
        return x, y, x + width, y + height

    def centre(self, component, masters):
        x0, y0, x1, y1 = self.box(component, masters)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # DRIVERS AND LOADS
    def split(self, net, masters):
        """Drivers and loads of a net, each as (instance, pin); an input port
        drives and an output port loads."""
        drivers, loads = [], []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                (drivers if self.ports.get(pin) == "INPUT" else loads).append((instance, pin))
                continue
            master = masters[self.components[instance].master]
            direction = master.directions.get(pin)
            if direction == "OUTPUT":
                drivers.append((instance, pin))
            elif direction in ("INPUT", "INOUT"):
                loads.append((instance, pin))
        return drivers, loads


def plain(name):
    """A DEF name without its escapes."""
    return name.replace("\\", "")


def check_masters(layout, masters):
    unknown = sorted({component.master for component in layout.components.values()} - set(masters))
    if unknown:
        raise ReadError(f"{layout.path}: masters without LEF: {' '.join(unknown[:5])}")


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])
