import argparse
import statistics
import sys

import layout
from layout import SPARE, REGISTER, ReadError, distance, plain

# GROUP CONTENTS
# The least of each function that one set of a group must hold, by master
# prefix, and the member name that each function is given.
MINIMUM = {
    "INV": ("inv", 2),
    "BUF": ("buf", 2),
    "NAND2": ("nand", 2),
    "NOR2": ("nor", 2),
    "AOI22": ("aoi", 1),
    "OAI22": ("oai", 1),
    "XOR2": ("xor", 1),
    "XNOR2": ("xnor", 1),
    "SDFH": ("flop", 2),
}
TIE = ("TIELO", "TIEHI")
SHARE_LIMITS = (1.5, 3.0)
AREA_RULE = ("standard-cell area: every component of LEF class CORE (tie cells and spares included), "
             "less well taps and end caps (TAPCELL*, CORE WELLTAP), fill and decap (FILLER*, DECAP*, "
             "CORE SPACER) and blocks (CLASS BLOCK: SRAMs, tiles)")
REGISTER_RULE = ("registers: every instance of DFF*, SDF*, DHL* or DLL* (lockup latches included) that is "
                 "not a spare; clock gates (ICG*) are left out")


def function(master):
    for prefix in sorted(MINIMUM, key=len, reverse=True):
        if master.startswith(prefix):
            return prefix
    if master.startswith(TIE):
        return "TIE"
    return None


class Group:
    def __init__(self, name):
        self.name = name
        self.members = {}
        self.usable = {}
        self.place = None

    def contents(self):
        counts = {}
        for component in self.members.values():
            kind = SPARE.match(plain(component.name)).group(2)
            counts[kind] = counts.get(kind, 0) + 1
        order = [name for name, _ in MINIMUM.values()] + ["tie"]
        return " ".join(f"{kind} {counts[kind]}" for kind in order + sorted(set(counts) - set(order))
                        if kind in counts)

    def shortfall(self, sets):
        short = []
        for prefix, (kind, least) in MINIMUM.items():
            least *= sets
            have = self.usable.get(prefix, 0)
            if have < least:
                short.append(f"{kind} {have} of {least}")
        return short


def check(args):
    masters = layout.read_lefs(args.lef)
    design = layout.Layout(args.def_file)
    layout.check_masters(design, masters)
    level = args.level or design.design
    faults = []

    def fault(kind, detail):
        faults.append((kind, detail))
        print(f"  fault: {kind}: {detail}")

    # GROUPS
    groups = {}
    for component in design.components.values():
        match = SPARE.match(plain(component.name))
        if not match:
            if plain(component.name).startswith("spare_"):
                fault("misnamed", f"{plain(component.name)} has no GROUP_MEMBER name")
            continue
        group = groups.setdefault(match.group(1), Group(match.group(1)))
        group.members[match.group(2) + match.group(3)] = component
    if not groups:
        raise ReadError(f"no spare_* instances in {args.def_file}")
    print(f"spares {level}: {args.def_file}, design {design.design}, {len(design.components)} components, "
          f"{sum(len(group.members) for group in groups.values())} spare cells in {len(groups)} groups")

    # CELLS OF EACH GROUP
    # A cell counts towards its group if every input is on a net of one of
    # the group's own tie cells and no output has a load.
    for group in groups.values():
        for component in group.members.values():
            if component.x is None:
                fault("unplaced", plain(component.name))
        placed = [design.centre(component, masters) for component in group.members.values()
                  if component.x is not None]
        if not placed:
            continue
        group.place = (statistics.median(point[0] for point in placed),
                       statistics.median(point[1] for point in placed))

        for _, component in sorted(group.members.items()):
            name = plain(component.name)
            master = masters[component.master]
            kind = function(component.master)
            named = SPARE.match(name).group(2)
            if kind is None:
                fault("master", f"{name} is {component.master}, no spare function")
                continue
            expected = "tie" if kind == "TIE" else MINIMUM[kind][0]
            if named != expected:
                fault("master", f"{name} is named {named} but is {component.master}")
                continue
            if component.x is None:
                continue
            usable = True
            if distance(design.centre(component, masters), group.place) > args.spread:
                fault("strayed", f"{name} lies {distance(design.centre(component, masters), group.place):.1f} um "
                      f"from the middle of group {group.name} (limit {args.spread:g} um)")
                usable = False

            if kind == "TIE":
                for pin in master.outputs():
                    net = design.net_of.get((component.name, pin))
                    if net is None:
                        continue
                    for instance, load_pin in design.split(net, masters)[1]:
                        match = SPARE.match(plain(instance))
                        if not match or match.group(1) != group.name:
                            fault("tie load", f"{name} {pin} drives {plain(instance)} {load_pin}, outside its group")
                continue

            for pin in master.inputs():
                net = design.net_of.get((component.name, pin))
                if net is None:
                    fault("untied", f"{name} {pin} is on no net")
                    usable = False
                    continue
                drivers = design.split(net, masters)[0]
                tie = [plain(instance) for instance, _ in drivers
                       if instance != "PIN" and function(design.components[instance].master) == "TIE"]
                if len(drivers) != 1 or not tie:
                    source = ", ".join(f"{plain(instance)} {driver_pin}" for instance, driver_pin in drivers)
                    fault("untied", f"{name} {pin} is on net {plain(net)}, driven by {source or 'nothing'}")
                    usable = False
                    continue
                match = SPARE.match(tie[0])
                if not match or match.group(1) != group.name:
                    fault("other tie", f"{name} {pin} is tied by {tie[0]}, not by group {group.name}")
                    usable = False
            for pin in master.outputs():
                net = design.net_of.get((component.name, pin))
                loads = design.split(net, masters)[1] if net else []
                if loads:
                    shown = ", ".join(f"{plain(instance)} {load_pin}" for instance, load_pin in loads[:3])
                    fault("loaded", f"{name} {pin} drives {len(loads)} loads ({shown})")
                    usable = False
            if usable:
                group.usable[kind] = group.usable.get(kind, 0) + 1

    complete = {name: group for name, group in groups.items() if group.place and not group.shortfall(args.sets)}
    print(f"spares {level}: groups {len(groups)}, complete {len(complete)} "
          f"(usable cells of {args.sets} set{'s' if args.sets > 1 else ''} each)")
    for name in sorted(groups):
        group = groups[name]
        place = f"({group.place[0]:.2f}, {group.place[1]:.2f})" if group.place else "(unplaced)"
        short = group.shortfall(args.sets)
        state = "complete" if name in complete else "INCOMPLETE, usable " + ", ".join(short or ["none placed"])
        print(f"  group {name}: {len(group.members)} cells, {group.contents()}, at {place}, {state}")
        if name not in complete:
            fault("incomplete", f"group {name}")

    # AREA
    standard = spare = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if not master.is_standard_cell():
            continue
        area = master.width * master.height
        standard += area
        if plain(component.name).startswith("spare_"):
            spare += area
    share = 100 * spare / standard if standard else 0.0
    print(f"spares {level}: area {spare:.2f} um2 of {standard:.2f} um2, {share:.2f}% "
          f"(limits {SHARE_LIMITS[0]}% to {SHARE_LIMITS[1]}%)")
    print(f"  {AREA_RULE}")
    if not SHARE_LIMITS[0] <= share <= SHARE_LIMITS[1]:
        fault("share", f"{share:.2f}% outside {SHARE_LIMITS[0]}% to {SHARE_LIMITS[1]}%")

    # DISTANCE FROM EACH REGISTER
    registers = [component for component in design.components.values()
                 if REGISTER.match(component.master) and not plain(component.name).startswith("spare_")]
    print(f"spares {level}: {len(registers)} registers, nearest complete group of each (limit {args.limit:g} um)")
    print(f"  {REGISTER_RULE}; distance from the register's centre to the median of the group's cell centres")
    worst = []
    if complete and registers:
        for register in registers:
            if register.x is None:
                fault("unplaced", plain(register.name))
                continue
            centre = design.centre(register, masters)
            reach, nearest = min((distance(centre, group.place), name) for name, group in complete.items())
            worst.append((reach, plain(register.name), centre, nearest))
        worst.sort(reverse=True)
        print(f"spares {level}: maximum distance {worst[0][0]:.2f} um")
        for reach, name, centre, nearest in worst[:5]:
            print(f"  {reach:6.2f} um  {name} at ({centre[0]:.2f}, {centre[1]:.2f}) to group {nearest}")
        if worst[0][0] > args.limit:
            over = sum(1 for entry in worst if entry[0] > args.limit)
            fault("distance", f"{over} registers beyond {args.limit:g} um, the farthest {worst[0][1]} "
                  f"at {worst[0][0]:.2f} um")
    elif not registers:
        fault("distance", "no registers found")
    else:
        fault("distance", "no complete group to measure to")

    # VERDICT
    if faults:
        reasons = {}
        for kind, detail in faults:
            reasons.setdefault(kind, []).append(detail)
        summary = "; ".join(f"{kind} {len(details)} ({details[0]}{', ...' if len(details) > 1 else ''})"
                            for kind, details in reasons.items())
        print(f"spares {level}: FAIL {summary}")
        return 1
    print(f"spares {level}: PASS {len(complete)} of {len(groups)} groups complete, area {share:.2f}%, "
          f"maximum distance {worst[0][0]:.2f} um of {args.limit:g} um")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--level")
    parser.add_argument("--limit", type=float, required=True, help="largest register distance, um")
    parser.add_argument("--sets", type=int, default=1, help="sets in a complete group")
    parser.add_argument("--spread", type=float, default=10.0,
                        help="largest distance of a cell from the middle of its group, um")
    parser.add_argument("--lef", action="append", default=[], help="LEF besides the kit's cells and the SRAM")
    args = parser.parse_args()
    args.lef = layout.CELL_LEFS + [layout.SRAM_LEF] + args.lef
    try:
        return check(args)
    except ReadError as error:
        print(f"spares {args.level or args.def_file}: FAIL cannot read: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
