# Size of each level by unit

import re
import sys
from collections import Counter, defaultdict

import odb

# The databases as signed off (mk/backend.mk, LANE_SIGNED and TOP_SIGNED)
LEVELS = (("mte_lane", "build/mte_lane/eco.odb"), ("wexford_mte", "build/wexford_mte/eco.odb"))
FLOP = re.compile(r"^sg13g2_s?df")
SKIPPED = ("sg13g2_fill", "sg13g2_decap")


def say(message):
    print(f"size-table: {message}", flush=True)


def row(cells):
    return "\n".join(f"   {'*' if n == 0 else ' '} - {cell}" for n, cell in enumerate(cells))


# Fold every module of a hierarchical stat into the unit that contains it
def units_at_synthesis(level, path):
    units = defaultdict(Counter)
    text = open(path).read()
    for module, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== )", text, re.M | re.S):
        if module == "design hierarchy":
            continue
        instance = module.split("$", 1)[1] if "$" in module else level
        parts = instance.split(".")
        unit = parts[1] if len(parts) > 1 else "(level's own logic)"
        name = module.split("$", 1)[0] if len(parts) == 2 else None
        if name:
            units[unit]["module:" + name] += 1
        for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)$", body, re.M):
            count = int(count)
            units[unit]["cells"] += count
            if FLOP.match(cell):
                units[unit]["flops"] += count
            elif cell == "sg13g2_slgcp_1":
                units[unit]["gates"] += count
            elif cell.startswith("sg13g2_buf"):
                units[unit]["buffers"] += count
            elif cell.startswith("RM_"):
                units[unit]["srams"] += count
    return units


# Sort the placed cells of a routed database by kind
def placed_cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    kinds = Counter()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        if master.startswith(SKIPPED):
            continue
        if inst.getMaster().getType() == "BLOCK":
            kinds["lanes" if master == "mte_lane" else "srams"] += 1
            continue
        if master.startswith("sg13g2_antenna"):
            kinds["antenna diodes"] += 1
        elif FLOP.match(master):
            kinds["flops"] += 1
        elif master == "sg13g2_slgcp_1":
            kinds["clock gates"] += 1
        elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
            net = output.getNet() if output else None
            if net is not None and net.getSigType() == "CLOCK" or name.startswith(("clkbuf", "delaybuf", "balance")):
                kinds["clock tree buffers"] += 1
            elif name.startswith("hold"):
                kinds["hold buffers"] += 1
            else:
                kinds["other buffers"] += 1
        elif master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            kinds["tie cells"] += 1
        else:
            kinds["logic"] += 1
    return kinds


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/plan"
    for level, database in LEVELS:
        units = units_at_synthesis(level, f"{folder}/{level}_units.txt")
        say(f"{level}: units from {folder}/{level}_units.txt")
        print(".. list-table::\n   :header-rows: 1\n")
        print(row(["Unit", "Cells", "Buffers", "Flip-flops", "Clock gates"]))
        total = Counter()
        for unit in sorted(units, key=lambda unit: -units[unit]["cells"]):
            counts = units[unit]
            print(row([f"``{unit}``", f"{counts['cells']:,}", f"{counts['buffers']:,}", f"{counts['flops']:,}",
                       f"{counts['gates']:,}"]))
            total.update(counts)
        print(row(["Total", f"{total['cells']:,}", f"{total['buffers']:,}", f"{total['flops']:,}",
                   f"{total['gates']:,}"]))
        print()
        say(f"{level}: placed cells from {database}")
        kinds = placed_cells(database)
        for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
            say(f"{level}: {kind} {count:,}")
        standard = sum(count for kind, count in kinds.items() if kind not in ("lanes", "srams", "antenna diodes"))
        say(f"{level}: {standard:,} placed cells without diodes, fill and macros")


main()
