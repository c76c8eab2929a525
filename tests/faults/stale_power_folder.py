# Deliberate test fault: an out folder holding the netlist of another database of the same name

import os
import shutil
import sys
import types

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import idle_power

first, second, folder = sys.argv[1:]
arguments = types.SimpleNamespace(threads=2, estimate_libs=[])
database = os.path.join(folder, "top.odb")
netlist = os.path.join(folder, "top.v")
reference = os.path.join(folder, "reference.v")


def cells(path):
    return sum(1 for line in open(path) if line.lstrip().startswith("sg13g2_"))


# Write the first database's netlist, and the second's apart
os.makedirs(folder, exist_ok=True)
shutil.copyfile(first, database)
idle_power.export(database, netlist, None, arguments)
idle_power.export(second, reference, None, arguments)

# Put the second database in its place, dated before the netlist as a copy that keeps its date is
shutil.copyfile(second, database)
earlier = os.path.getmtime(netlist) - 3600
os.utime(database, (earlier, earlier))
print(f"fault: {database} now holds {second}, dated an hour before {netlist}")

# Ask for the netlist again
idle_power.export(database, netlist, None, arguments)
found, wanted = cells(netlist), cells(reference)
print(f"fault: {netlist} has {found} standard cells, {second} has {wanted}")
if found == wanted:
    print("fault: netlist written again from the database in place")
else:
    print("fault: netlist of the earlier database reused")
