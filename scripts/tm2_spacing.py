# TopMetal2 wide-line spacing

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
LISTED_MARKERS = 20


# Look up a layer by name in the kit's layer properties
def kit_layer(name):
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        if properties.findtext("name") == name:
            source = properties.findtext("source").split("@")[0]
            layer, datatype = source.split("/")
            return int(layer), int(datatype)
    raise SystemExit(f"tm2-spacing: FAIL no layer {name} in {path}")


# Gather one layer of the top cell, flattened and merged
def layer_region(layout, top, name):
    layer, datatype = kit_layer(name)
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), f"{layer}/{datatype}, not in the file's layer table"
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region, f"{layer}/{datatype}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--require-shapes", action="store_true",
                        help="fail when the layout has no TopMetal2, as at a level whose grid uses it")
    arguments = parser.parse_args()

    # Read the layout and find its one top cell
    if not os.path.exists(arguments.gds):
        raise SystemExit(f"tm2-spacing: FAIL {arguments.gds} does not exist")
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"tm2-spacing: FAIL {arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    microns = 1.0 / layout.dbu
    box = top.dbbox()
    print(f"tm2-spacing: {arguments.gds}, top cell {top.name}, {box.width():.1f} x {box.height():.1f} um")

    # Refuse a layout without routing, so an empty TopMetal2 is never a misread file
    metal1, metal1_source = layer_region(layout, top, "Metal1.drawing")
    print(f"tm2-spacing: Metal1 ({metal1_source}) {metal1.count()} merged shapes")
    if metal1.is_empty():
        raise SystemExit("tm2-spacing: FAIL no Metal1 in the layout, so it is not a routed block")

    lines, source = layer_region(layout, top, "TopMetal2.drawing")
    print(f"tm2-spacing: TopMetal2 ({source}) {lines.count()} merged shapes")
    if lines.is_empty():
        if arguments.require_shapes:
            print("tm2-spacing: FAIL no TopMetal2 shapes, but this level's grid must use TopMetal2")
            sys.exit(1)
        print(f"tm2-spacing: the layer is empty in {top.name}, so no TopMetal2 pair exists to check")
        print("tm2-spacing: PASSED (empty layer)")
        return

    # Keep the parts wider than the rule's width by opening with half of it
    half = round(WIDTH_UM / 2 * microns)
    wide = lines.sized(-half).sized(half)
    print(f"tm2-spacing: {wide.count()} parts wider than {WIDTH_UM} um")

    # Measure each wide part against every line beside it over more than the run length
    # Shielding is off, because each wide part lies on the line it comes from and would
    # hide its own neighbour. No line fits between two lines under 5 um apart.
    run = round(RUN_UM * microns) + 1
    space = round(SPACE_UM * microns)
    markers = lines.separation_check(wide, space, False, db.Region.Projection, None, run, None, False)

    # Count a pair of wide lines once, though either may be the wide one
    places = {}
    for pair in markers.each():
        ends = [tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second)]
        places.setdefault(tuple(sorted(ends)), pair)
    print(f"tm2-spacing: {len(places)} places under {SPACE_UM} um beside a wide line for more than {RUN_UM} um")
    for number, pair in enumerate(places.values()):
        if number == LISTED_MARKERS:
            print(f"tm2-spacing: ... {len(places) - LISTED_MARKERS} more")
            break
        first = pair.first.to_dtype(layout.dbu)
        second = pair.second.to_dtype(layout.dbu)
        gap = pair.distance() / microns
        print(f"tm2-spacing:   {gap:.2f} um between {first} and {second}")

    if places:
        print("tm2-spacing: FAILED")
        sys.exit(1)
    print("tm2-spacing: PASSED")


if __name__ == "__main__":
    main()
