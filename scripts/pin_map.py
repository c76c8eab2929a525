# Pin map of the top

import re
import sys
from collections import defaultdict

import odb

EDGES = ("north", "east", "south", "west")
LINE_UM = 100.0

# Map each port to its interface by name
INTERFACES = [
    (r"^rx_(clk|rst_n|data|k)(\d)$", "SerDes receive, lane {1}"),
    (r"^tx_(data|k|valid|ready)(\d)$", "SerDes transmit, lane {1}"),
    (r"^s_axis_", "AXI4-Stream ingress"),
    (r"^m_axis_", "AXI4-Stream egress"),
    (r"^(h\w+|irq)$", "AHB-Lite"),
    (r"^core_(clk|rst_n)$", "Core clock and reset"),
    (r"^(test_clk|test_mode|scan_en|scan_in|scan_out)$", "Test"),
]


def interface_of(base):
    for pattern, label in INTERFACES:
        match = re.match(pattern, base)
        if match:
            return label.format(*match.groups()) if "{" in label else label
    raise SystemExit(f"pin-map: FAIL port {base} belongs to no interface")


# Find the die edge that a shape touches, if any
def edge_of(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    return None


# Name a bus by its bit range
def bus_name(base, bits):
    if bits == [None]:
        return f"``{base}``"
    return f"``{base}[{max(bits)}:{min(bits)}]``"


# Write an RST list table
def list_table(title, header, widths, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python -exit scripts/pin_map.py DATABASE OUTPUT")
    database, output = sys.argv[1:]

    # Read the routed top
    print(f"pin-map: reading {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"pin-map: {block.getName()}, die {die.dx() / microns:.2f} x {die.dy() / microns:.2f} um, "
          f"core from ({core.xMin() / microns:.2f}, {core.yMin() / microns:.2f}) "
          f"to ({core.xMax() / microns:.2f}, {core.yMax() / microns:.2f}) um")

    # List the hard blocks and SRAMs
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            print(f"pin-map: {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
                  f"at ({box.xMin() / microns:.2f}, {box.yMin() / microns:.2f}) to "
                  f"({box.xMax() / microns:.2f}, {box.yMax() / microns:.2f}) um")

    # Group signal pins by interface, edge and layer
    groups = defaultdict(lambda: {"bits": defaultdict(list), "along": []})
    supplies = []
    count = 0
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            supplies.append(port)
            continue
        pins = port.getBPins()
        if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
            raise SystemExit(f"pin-map: FAIL {port.getName()} has {len(pins)} pins, not one shape")
        box = pins[0].getBoxes()[0]
        edge = edge_of(box, die)
        if edge is None:
            raise SystemExit(f"pin-map: FAIL {port.getName()} does not reach the die edge")
        match = re.match(r"^(.*)\[(\d+)\]$", port.getName())
        base, bit = (match.group(1), int(match.group(2))) if match else (port.getName(), None)
        layer = box.getTechLayer().getName()
        shape = f"{box.getDX() / microns:.2f} x {box.getDY() / microns:.2f}"
        group = groups[(interface_of(base), edge, layer, shape)]
        group["bits"][base].append(bit)
        centre = (box.xMin() + box.xMax()) / 2 if edge in ("north", "south") else (box.yMin() + box.yMax()) / 2
        group["along"].append(centre / microns)
        count += 1
    print(f"pin-map: {count} signal pins in {len(groups)} groups, {len(supplies)} supply ports")

    # Sort the groups by edge, then along it
    rows = []
    for (interface, edge, layer, shape), group in sorted(
            groups.items(), key=lambda item: (EDGES.index(item[0][1]), min(item[1]["along"]))):
        ports = ", ".join(bus_name(base, sorted(bits, key=lambda b: -1 if b is None else b))
                          for base, bits in group["bits"].items())
        rows.append([edge.capitalize(), interface, ports, str(len(group["along"])),
                     f"{min(group['along']):.2f} to {max(group['along']):.2f}", f"{layer}, {shape}"])
    pin_table = list_table("Signal pins", ["Edge", "Interface", "Ports", "Pins", "Centres along the edge (um)",
                                           "Layer, shape (um)"], [8, 18, 36, 6, 16, 16], rows)

    # Summarize the supply pins: long lines by layer and width, short shapes by the edges they touch
    rows = []
    for port in sorted(supplies, key=lambda p: p.getName()):
        lines = defaultdict(list)
        stubs = defaultdict(lambda: defaultdict(int))
        for pin in port.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                size = f"{box.getDX() / microns:.2f} x {box.getDY() / microns:.2f}"
                if max(box.getDX(), box.getDY()) < LINE_UM * microns:
                    stubs[(layer, size)][edge_of(box, die) or "inside"] += 1
                    continue
                horizontal = box.getDX() > box.getDY()
                width = (box.getDY() if horizontal else box.getDX()) / microns
                reach = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
                key = (layer, "horizontal" if horizontal else "vertical", width, reach)
                lines[key].append((box.yMin() if horizontal else box.xMin()) / microns)
        for (layer, direction, width, reach), starts in sorted(lines.items()):
            starts.sort()
            steps = sorted({round(b - a, 2) for a, b in zip(starts, starts[1:])})
            axis = "y" if direction == "horizontal" else "x"
            across = "x" if direction == "horizontal" else "y"
            side = "lower" if direction == "horizontal" else "left"
            where = f"{direction}, {side} edge at {axis} = {starts[0]:.2f}"
            if len(steps) == 1:
                where += f" + {steps[0]:.2f} k (k = 0 to {len(starts) - 1})"
            elif steps:
                where += f" and on, at steps of {', '.join(f'{step:.2f}' for step in steps)}"
            where += f", from {across} {reach[0] / microns:.2f} to {reach[1] / microns:.2f}"
            rows.append([f"``{port.getName()}``", layer, str(len(starts)), f"{width:.2f} wide", where])
        for (layer, size), edges in sorted(stubs.items()):
            where = ", ".join(f"{shapes} on the {edge} edge" for edge, shapes in sorted(edges.items()))
            rows.append([f"``{port.getName()}``", layer, str(sum(edges.values())), size, where])
    supply_table = list_table("Supply pins", ["Net", "Layer", "Shapes", "Size (um)", "Place (um)"],
                              [8, 12, 8, 14, 58], rows)

    # Write both tables
    with open(output, "w") as table:
        table.write(pin_table + "\n" + supply_table)
    print(f"pin-map: wrote {output}")


if __name__ == "__main__":
    main()
