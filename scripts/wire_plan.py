# Wire plan of the band over the lanes

import re
import statistics
import sys
from collections import defaultdict

import odb

LANE_RTL = "rtl/lane/mte_lane.sv"
TOP_RTL = "rtl/top/wexford_mte.sv"
TRACKS = "flow/lib/tracks.tcl"
ROUTE = "flow/wexford_mte/route.tcl"
FLOORPLAN = "flow/wexford_mte/floorplan.tcl"
SIZE = "build/wexford_mte/size.mk"
DATABASE = sys.argv[1] if len(sys.argv) > 1 else "build/wexford_mte/final.odb"
LANES = 4
SERDES_PORTS = re.compile(r"^(rx_clk|rx_rst_n|rx_data|rx_k|tx_data|tx_k|tx_valid|tx_ready)$")
CLOCK_PORTS = ("core_clk", "test_clk")
MERGED = ("resend_first", "resend_data", "resend_seq", "sack_cum", "sack_start", "sack_count",
          "txstart_seq", "txstart_lseq", "txstart_data", "est_rto")
GROUPS = ("send", "resend", "recv", "sack", "txstart", "ack", "lost", "est", "cfg", "stat", "control")


def say(message):
    print(f"wire-plan: {message}", flush=True)


def group_of(port):
    prefix = port.split("_")[0]
    return prefix if prefix in GROUPS else "control"


def identifiers(text):
    text = re.sub(r"\d+'[bdh][0-9a-fA-F_]+", " ", text)
    return set(re.findall(r"\b[a-z_][a-z0-9_]*\b", text))


# Read the lane's ports and their widths
def lane_ports():
    ports = {}
    header = open(LANE_RTL).read().split(");", 1)[0]
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header, re.M):
        ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
    return ports


# Read the top's instances, the registers of lane outputs and the glue between them
def top_connections():
    text = open(TOP_RTL).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"assign unused_inputs[^;]*;", "", text)
    instances = {}
    for module, name, body in re.findall(r"^\s*(\w+)\s+(?:#\([^;]*?\)\s*)?(u_\w+)\s*\((.*?)\);", text, re.M | re.S):
        instances[name] = (module, dict(re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\))?[^()]*)\)", body)))
    registers = dict((source, target) for target, source in re.findall(r"\b(\w+_q)\s*<=\s*(\w+)\s*;", text))
    glue = defaultdict(set)
    for target, source in re.findall(r"^\s*(?:assign\s+|[\w']+:\s*)?(\w+)(?:\[[^\]]*\])*\s*<?=\s*([^;]+);", text, re.M):
        glue[target] |= identifiers(source)
    return instances, registers, glue


# Find the units that a top signal reaches: directly, through its register, and one step of glue
def units_of(signal, instances, registers, glue):
    def direct(name):
        return {unit for unit, (module, connections) in instances.items()
                if module != "mte_lane" and any(name in identifiers(expression) for expression in connections.values())}

    names = {signal, registers.get(signal, signal)}
    found = set().union(*(direct(name) for name in names))
    for target, sources in glue.items():
        if target not in names and sources & names:
            found |= direct(target) | direct(registers.get(target, target))
    if not found:
        for source in glue.get(signal, ()):
            found |= direct(source)
    return found


# Read a figure from a flow file
def flow_value(path, pattern):
    match = re.search(pattern, open(path).read(), re.M)
    if not match:
        raise SystemExit(f"wire-plan: FAIL {pattern} not found in {path}")
    return match.groups()


def main():
    say(f"ports from {LANE_RTL} and {TOP_RTL}")
    ports = lane_ports()
    instances, registers, glue = top_connections()

    say(f"placement from {DATABASE}")
    db = odb.dbDatabase.create()
    odb.read_db(db, DATABASE)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def centre_x(box):
        return (box.xMin() + box.xMax()) / 2 / micron

    # Place every unit at the median of its cells, and every top register bit where it lies
    unit_xs = defaultdict(list)
    register_x = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        name = inst.getName().replace("\\", "")
        x = centre_x(inst.getBBox())
        unit = re.match(r"^(u_\w+?)\.", name)
        if unit:
            unit_xs[unit.group(1)].append(x)
            bank = re.match(r"^u_reorder\.bank_wdata\[(\d+)\]", name)
            if bank:
                unit_xs[f"bank{int(bank.group(1)) // 64}"].append(x)
        bit = re.match(r"^(\w+_q)\[(\d+)\]", name)
        if bit:
            register_x[(bit.group(1), int(bit.group(2)))] = x
    unit_x = {unit: statistics.median(xs) for unit, xs in unit_xs.items()}
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "mte_lane"),
                   key=lambda inst: inst.getName())
    lane_boxes = [inst.getBBox() for inst in lanes]
    bank_x = [centre_x(inst.getBBox()) for inst in sorted(
        (inst for inst in block.getInsts() if inst.getName().startswith("u_reorder.g_bank")),
        key=lambda inst: inst.getName())]
    pin_x = {}
    for number, lane in enumerate(lanes):
        for iterm in lane.getITerms():
            match = re.match(r"^(\w+)(?:\[(\d+)\])?$", iterm.getMTerm().getName())
            if match and iterm.getNet() is not None:
                pin_x[(number, match.group(1), int(match.group(2) or 0))] = centre_x(iterm.getBBox())
    port_x = {bterm.getName(): centre_x(bterm.getBBox()) for bterm in block.getBTerms()}

    # Take the band and track figures from the flow files
    band = float(flow_value(FLOORPLAN, r"^set band ([\d.]+)")[0])
    die = [float(value) for value in flow_value(SIZE, r"DIE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)")]
    core = [float(value) for value in flow_value(SIZE, r"CORE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)")]
    pitch = {layer: float(flow_value(TRACKS, rf"foreach layer {{[^}}]*{layer}[^}}]*}} {{\s*make_tracks[^\n]*-y_pitch ([\d.]+)")[0])
             for layer in ("Metal3", "Metal5")}
    adjustment = {layer: float(flow_value(ROUTE, rf"layer_adjustment {layer} ([\d.]+)")[0])
                  for layer in ("Metal3", "Metal5")}
    band_tracks = sum(int(band / pitch[layer]) * (1 - adjustment[layer]) for layer in pitch)
    lane_top = max(box.yMax() for box in lane_boxes) / micron
    macros = [inst.getBBox() for inst in block.getInsts()
              if inst.getMaster().getType() == "BLOCK" and inst.getMaster().getName() != "mte_lane"]
    say(f"die {die[2]:.1f} x {die[3]:.1f} um, lanes end at y {lane_top:.1f} um, band {band:.0f} um")
    say("horizontal pitch " + ", ".join(f"{layer} {pitch[layer]} um less {adjustment[layer]:.2f}" for layer in pitch)
        + f": {band_tracks:.0f} tracks in the band")

    # Cut at each lane boundary and over the middle of each lane
    boundaries = [(lane_boxes[n].xMax() + lane_boxes[n + 1].xMin()) / 2 / micron for n in range(LANES - 1)]
    middles = [centre_x(box) for box in lane_boxes]
    cuts = sorted([(x, f"lanes {n} and {n + 1}") for n, x in enumerate(boundaries)] +
                  [(x, f"middle of lane {n}") for n, x in enumerate(middles)])

    def strip_tracks(x):
        free = core[3] - lane_top
        for box in macros:
            if box.xMin() / micron <= x <= box.xMax() / micron and box.yMin() / micron > lane_top:
                free -= (box.yMax() - box.yMin()) / micron
        return sum(int(free / pitch[layer]) * (1 - adjustment[layer]) for layer in pitch)

    # Spread each lane's pins along its whole north edge, grouped by the unit that they serve,
    # the groups for units near the die's centre at the lane's inner end
    die_middle = (die[0] + die[2]) / 2
    served = {}
    nets = []
    for port, (direction, width) in ports.items():
        if SERDES_PORTS.match(port) or port in CLOCK_PORTS:
            continue
        expressions = [instances[f"u_lane{n}"][1][port] for n in range(LANES)]
        if re.fullmatch(r"\d+'[bdh]\w+", expressions[0]):
            continue
        shared = len(set(expressions)) == 1
        signal = re.match(r"\w+", expressions[0]).group(0)
        units = sorted(units_of(signal, instances, registers, glue))
        if port == "recv_data":
            units = [f"bank{number}" for number in range(LANES)]
        if not units and signal not in port_x and not any(key[0] == signal for key in port_x):
            continue
        served[port] = min((unit_x[unit] for unit in units), key=lambda x: abs(x - die_middle), default=die_middle)
        nets.append((port, width, shared, signal, units))
    inner_first = sorted(served, key=lambda port: (abs(served[port] - die_middle), port))
    spread_x = {}
    span = (lane_boxes[0].xMax() - lane_boxes[0].xMin()) / micron - 20.0
    offset = 0.0
    total = sum(ports[port][1] for port in served)
    for port in inner_first:
        for bit in range(ports[port][1]):
            from_inner = 10.0 + span * (offset + 0.5) / total
            offset += 1
            for number, box in enumerate(lane_boxes):
                mirrored = lanes[number].getOrient() == "MY"
                spread_x[(number, port, bit)] = box.xMin() / micron + from_inner if mirrored \
                    else box.xMax() / micron - from_inner

    # Count the wires that cross each cut, one per bit of a net
    plans = ("placed", "spread", "merged")
    counts = {plan: defaultdict(lambda: defaultdict(int)) for plan in plans}
    length = {plan: 0.0 for plan in plans}
    for port, width, shared, signal, units in nets:
        group = group_of(port)
        top_port = signal if signal in port_x else None
        for plan in plans:
            lane_sets = [list(range(LANES))] if shared else [[n] for n in range(LANES)]
            if plan == "merged" and port in MERGED:
                lane_sets = [list(range(LANES))]
            for lane_set in lane_sets:
                for bit in range(width):
                    points = []
                    for number in lane_set:
                        pins = pin_x if plan == "placed" else spread_x
                        points.append(pins.get((number, port, bit), pins.get((number, port, 0))))
                        register = registers.get(signal, signal if signal in registers.values() else None)
                        index = (number if not shared else 0) * width + bit
                        if plan == "placed" and register and (register, index) in register_x:
                            points.append(register_x[(register, index)])
                    if top_port:
                        points.append(port_x.get(f"{signal}[{lane_set[0] * width + bit}]", port_x.get(signal)))
                    if plan == "merged" and port == "recv_data":
                        points.append(bank_x[lane_set[0]])
                    else:
                        points.extend(unit_x[unit] for unit in units)
                    points = [x for x in points if x is not None]
                    low, high = min(points), max(points)
                    length[plan] += high - low
                    for x, _ in cuts:
                        if low < x < high:
                            counts[plan][x][group] += 1

    # Count the routed horizontal segments on Metal3 and Metal5 that cross each cut, in the band and above it
    routed = defaultdict(int)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia() or shape.getTechLayer().getName() not in pitch:
                    continue
                low, high = shape.xMin() / micron, shape.xMax() / micron
                middle = (shape.yMin() + shape.yMax()) / 2 / micron
                if middle < lane_top:
                    continue
                for x, _ in cuts:
                    if low < x < high:
                        routed[(x, middle < lane_top + band)] += 1

    # Print the table for the specification
    say("table")
    print(".. list-table::\n   :header-rows: 1\n")
    header = ["Cut (x, mm)", "Placed", "Spread, regions", "Spread, merged",
              "Band tracks", "Routed in the band", "Strip tracks", "Routed in the strip"]
    print("\n".join(f"   {'*' if n == 0 else ' '} - {cell}" for n, cell in enumerate(header)))
    for x, label in cuts:
        cells = [f"{label} ({x / 1000:.2f})"] + [str(sum(counts[plan][x].values())) for plan in plans] + \
            [f"{band_tracks:.0f}", str(routed[(x, True)]), f"{strip_tracks(x):.0f}",
             str(routed[(x, True)] + routed[(x, False)])]
        print("\n".join(f"   {'*' if n == 0 else ' '} - {cell}" for n, cell in enumerate(cells)))
    print()
    for x, label in cuts:
        for plan in plans:
            parts = ", ".join(f"{group} {counts[plan][x][group]}" for group in GROUPS if counts[plan][x][group])
            say(f"{label}, {plan}: {parts}")
    for plan in plans:
        worst = max(cuts, key=lambda cut: sum(counts[plan][cut[0]].values()))[0]
        parts = ", ".join(f"{group} {counts[plan][worst][group]}" for group in GROUPS if counts[plan][worst][group])
        say(f"{plan}: worst cut at {worst / 1000:.2f} mm: {parts}")
        say(f"{plan}: horizontal wire {length[plan] / 1e6:.2f} m against "
            f"{band_tracks * (core[2] - core[0]) / 1e6:.2f} m of band tracks")
    inner = sum(1 for (number, port, bit), x in pin_x.items() if number == 0 and port in served
                and x > centre_x(lane_boxes[0]))
    pins = sum(1 for (number, port, bit) in pin_x if number == 0 and port in served)
    say(f"lane 0: {inner} of its {pins} top-facing signal pins on the inner half of its north edge")
    for unit in sorted(unit_x):
        say(f"unit {unit} at x {unit_x[unit]:.0f} um ({len(unit_xs[unit])} cells)")


main()
