import argparse
import re
import sys

import layout
from layout import REGISTER, ReadError, plain

BITS = 16
HIGH = ("u_high", "TIEHIx1_ASAP7_75t_R", "H")
LOW = ("u_low", "TIELOx1_ASAP7_75t_R", "L")
# Bounds on the cone searched behind a bit's net, far above the few gates
# and buffers of the read multiplexer.
DEPTH = 24
CONE = 400


def cell_name(bit, cell):
    return f"u_revision.gen_bit[{bit}].{cell}"


def read_register(design, bit):
    """The read data flop of a bit, whatever suffix synthesis gave it."""
    pattern = re.compile(r"u_regs\.read_data\[%d\](?:\$\S*|_reg\S*)?$" % bit)
    found = [component for component in design.components.values() if pattern.match(plain(component.name))]
    return [component for component in found if REGISTER.match(component.master)], found


def cone(design, masters, net, target):
    """Follows a net's loads through combinational cells. Gives the pins of
    the target reached and everything else that stops the search."""
    reached, stops = set(), set()
    front, seen = [net], {net}
    cells = 0
    for _ in range(DEPTH):
        following = []
        for current in front:
            for instance, pin in design.split(current, masters)[1]:
                if instance == "PIN":
                    stops.add(f"port {pin}")
                    continue
                component = design.components[instance]
                master = masters[component.master]
                if instance == target:
                    reached.add(pin)
                    continue
                if (not master.is_standard_cell() or REGISTER.match(component.master)
                        or component.master.startswith("ICG")):
                    stops.add(f"{plain(instance)} {pin} ({component.master})")
                    continue
                cells += 1
                for output in master.outputs():
                    next_net = design.net_of.get((instance, output))
                    if next_net and next_net not in seen:
                        seen.add(next_net)
                        following.append(next_net)
        front = following
        if not front or cells > CONE:
            break
    if front:
        stops.add(f"search stopped after {cells} cells")
    return reached, stops, cells


def check(args):
    masters = layout.read_lefs(args.lef)
    design = layout.Layout(args.def_file)
    layout.check_masters(design, masters)
    level = args.level or design.design
    faults = []
    by_name = {plain(name): component for name, component in design.components.items()}

    # TIE CELLS
    cells = 0
    value = 0
    print(f"revision {level}: {args.def_file}, design {design.design}, expected {args.expected:#06x}")
    for bit in range(BITS - 1, -1, -1):
        nets = {}
        for cell, master_name, pin in (HIGH, LOW):
            component = by_name.get(cell_name(bit, cell))
            if component is None:
                faults.append(f"bit {bit}: {cell_name(bit, cell)} is missing")
                continue
            cells += 1
            if component.master != master_name:
                faults.append(f"bit {bit}: {cell_name(bit, cell)} is {component.master}, not {master_name}")
                continue
            net = design.net_of.get((component.name, pin))
            loads = design.split(net, masters)[1] if net else []
            nets[cell] = (net, loads)
        loaded = [cell for cell, (net, loads) in nets.items() if loads]
        if len(nets) < 2:
            print(f"  bit {bit:2}: tie cells missing or wrong")
            continue
        if len(loaded) != 1:
            faults.append(f"bit {bit}: {'both' if loaded else 'neither'} of its tie cells drive loads")
            print(f"  bit {bit:2}: {'both cells' if loaded else 'no cell'} loaded")
            continue
        level_bit = 1 if loaded[0] == "u_high" else 0
        value |= level_bit << bit
        net, loads = nets[loaded[0]]

        # PATH TO THE READ DATA FLOP
        registers, found = read_register(design, bit)
        if len(registers) != 1:
            names = ", ".join(plain(component.name) for component in found) or "none"
            faults.append(f"bit {bit}: {len(registers)} read data flops u_regs.read_data[{bit}] (found: {names})")
            print(f"  bit {bit:2}: {level_bit} from {loaded[0]}, net {plain(net)}, no single read data flop")
            continue
        target = registers[0]
        reached, stops, count = cone(design, masters, net, target.name)
        print(f"  bit {bit:2}: {level_bit} from {loaded[0]}, net {plain(net)}, {len(loads)} loads, "
              f"{count} cells to {plain(target.name)} {' '.join(sorted(reached)) or '(not reached)'}")
        if reached != {"D"}:
            faults.append(f"bit {bit}: the net reaches {plain(target.name)} at "
                          f"{' '.join(sorted(reached)) or 'no pin'}, not at D alone")
        if stops:
            shown = "; ".join(sorted(stops)[:3])
            faults.append(f"bit {bit}: the net also reaches {len(stops)} other endpoints ({shown})")

    extra = sorted(name for name in by_name if name.startswith("u_revision.")
                   and not re.match(r"u_revision\.gen_bit\[(\d+)\]\.u_(high|low)$", name))
    extra += sorted(name for name in by_name
                    if re.match(r"u_revision\.gen_bit\[(\d+)\]\.u_(high|low)$", name)
                    and int(re.search(r"\[(\d+)\]", name).group(1)) >= BITS)
    if extra:
        faults.append(f"{len(extra)} cells under u_revision besides the pairs ({', '.join(extra[:3])})")

    # VERDICT
    print(f"revision {level}: {cells} tie cells of {2 * BITS}, value {value:#06x}")
    if value != args.expected:
        faults.append(f"value {value:#06x}, expected {args.expected:#06x}")
    if faults:
        print(f"revision {level}: FAIL " + "; ".join(faults))
        return 1
    print(f"revision {level}: PASS value {value:#06x} as expected, {cells} tie cells, "
          f"each bit on one cell of its pair and reaching its read data flop through logic only")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--expected", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--level")
    parser.add_argument("--lef", action="append", default=[], help="LEF besides the kit's cells and the SRAM")
    args = parser.parse_args()
    args.lef = layout.CELL_LEFS + [layout.SRAM_LEF] + args.lef
    try:
        return check(args)
    except ReadError as error:
        print(f"revision {args.level or args.def_file}: FAIL cannot read: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
