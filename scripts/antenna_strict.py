# Strict antenna check of a GDS, macros and partitions included
#
# The kit's antenna deck sets a net's 'has_diode' flag once any diffusion joins it on any layer,
# so a gate whose only diode or driver is joined by a higher metal passes, although that diffusion
# is not connected while the lower metals are etched. This check builds, at run time, a variant of
# the kit's deck in which each layer's ratio counts as zero only where diffusion over 0.16 um2 is
# joined to the gate by that layer or below, and every other ratio is held to the deck's plain limit
# (Ant_b, 200 for cumulative metal). It reads the GDS flat, so the wire and the gates inside a
# hardened block or an SRAM count, which check_antennas, on abstracts, cannot see.
#
# It fails on any marker of the deck, on a deck that no longer matches the three edits, on a
# klayout run that does not end cleanly within the time-out, and on a report that cannot be read.

import argparse
import os
import re
import subprocess
import sys
import time

import xml.etree.ElementTree as ElementTree

# The tag of each cumulative ratio, by the layer that its category names
LAYER_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

EDITS = [
    # The net-wide diode flag goes
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # Each layer's evaluation sees the diffusion joined so far
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # and counts that layer's ratio as zero where diffusion over 0.16 um2 is joined
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(kit_deck, out):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match, new=replacement: new, text)
        if count != 1:
            raise SystemExit(f"antenna-strict: FAIL the kit's deck has {count} matches of {pattern}, not 1")
    script_dir = os.path.dirname(kit_deck)
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{script_dir}'", text,
                          flags=re.M)
    if count != 1:
        raise SystemExit(f"antenna-strict: FAIL the kit's deck sets script_dir {count} times, not once")
    with open(out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    parser.add_argument("--listed", type=int, default=40, help="markers listed")
    args = parser.parse_args()
    # klayout reads a relative report path from the layout's folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)

    if not os.path.isfile(args.gds):
        raise SystemExit(f"antenna-strict: FAIL no {args.gds}")
    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                            "rule_decks", "antenna.drc")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict_antenna.drc")
    strict_deck(kit_deck, deck)
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    for stale in (report, os.path.join(args.out, "gates.txt")):
        if os.path.exists(stale):
            os.remove(stale)

    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"antenna-strict: FAIL klayout did not end within {args.timeout} s (log {log})")
    elapsed = time.time() - start
    if result.returncode != 0:
        raise SystemExit(f"antenna-strict: FAIL klayout ended with {result.returncode} (log {log})")
    with open(log) as handle:
        errors = [line.strip() for line in handle if re.search(r"\bERROR\b|Error:", line)]
    if errors:
        raise SystemExit(f"antenna-strict: FAIL klayout logged {len(errors)} errors, the first: {errors[0]}")
    if not os.path.isfile(report):
        raise SystemExit(f"antenna-strict: FAIL no report {report}")

    # Each marker is a gate; its ratio for the category's layer is the value tagged with that sum
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise SystemExit(f"antenna-strict: FAIL the report cannot be read: {error}")
    names = [element.findtext("name") for element in root.iter("category")]
    if not any(name and name.startswith("Ant.b_") for name in names):
        raise SystemExit(f"antenna-strict: FAIL the report holds no Ant.b category ({len(names)} categories)")
    markers = []
    for item in root.find("items").iter("item"):
        name = (item.findtext("category") or "?").strip("'")
        box = None
        floats = {}
        for value in item.find("values").iter("value"):
            text = value.text or ""
            shape = re.match(r"(polygon|box): \((.*)\)", text)
            number = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if shape:
                points = [tuple(float(c) for c in point.split(",")) for point in re.split(r"[;]", shape.group(2))]
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                box = (min(xs), min(ys), max(xs), max(ys))
            elif number:
                floats[number.group(1)] = float(number.group(2))
            else:
                raise SystemExit(f"antenna-strict: FAIL a value of {name} cannot be read: {text}")
        layer = name.split("_", 1)[1] if "_" in name else ""
        tag = LAYER_SUMS.get(layer)
        ratio = floats.get(tag) if tag else (max(floats.values()) if floats else None)
        if box is None:
            raise SystemExit(f"antenna-strict: FAIL a marker of {name} has no shape")
        # A marker found inside a cell of its own stands in that cell's coordinates, once for all of
        # its instances
        cell = (item.findtext("cell") or "").strip()
        if not cell:
            raise SystemExit(f"antenna-strict: FAIL a marker of {name} names no cell")
        markers.append((name, (cell, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2), ratio))

    counts = {}
    for name, _, _ in markers:
        counts[name] = counts.get(name, 0) + 1
    # The worst category of each gate
    gates = {}
    for name, where, ratio in markers:
        key = (where[0], round(where[1], 3), round(where[2], 3))
        if key not in gates or (ratio or 0) > (gates[key][1] or 0):
            gates[key] = (name, ratio)
    print(f"antenna-strict: {args.gds} ({args.top}), {elapsed:.0f} s with {args.threads} threads")
    for name in sorted(counts):
        print(f"antenna-strict: {counts[name]:6d} markers of {name}")
    ranked = sorted(gates.items(), key=lambda entry: -(entry[1][1] or 0))
    with open(os.path.join(args.out, "gates.txt"), "w") as handle:
        for (cell, x, y), (name, ratio) in ranked:
            handle.write(f"{x:.3f} {y:.3f} {name} {ratio if ratio is not None else '?'} {cell}\n")
    over_220 = sum(1 for _, (_, ratio) in ranked if ratio is None or ratio > 220)
    for (cell, x, y), (name, ratio) in ranked[:args.listed]:
        figure = f"{ratio:.1f}" if ratio is not None else "?"
        where = "" if cell == args.top else f" in cell {cell} (each of its instances)"
        print(f"antenna-strict: gate at ({x:.2f}, {y:.2f}) um{where}: {name} ratio {figure}")
    if markers:
        inner = sum(1 for (cell, _, _) in gates if cell != args.top)
        print(f"antenna-strict: FAIL {len(gates)} gates over a limit ({over_220} over 220; {inner} of them inside "
              f"a cell of their own, once for all its instances), {len(markers)} markers")
        sys.exit(1)
    print("antenna-strict: PASS no marker")


if __name__ == "__main__":
    main()
