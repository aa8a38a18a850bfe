import json
import re
import sys

from openroad import Design, Tech

database_path, netlist_path, interface_path = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
if block is None:
    raise SystemExit(f"scanshift: no block in {database_path}")

def buses(terms):
    ports = {}
    for name, direction in terms:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    return ports


# macros and partitions have no liberty function, so they become modules with their outputs held low
masters = {}
cells = set()
physical = set()
for instance in block.getInsts():
    master = instance.getMaster()
    signals = [t for t in master.getMTerms() if t.getSigType() not in ("POWER", "GROUND")]
    if not signals:
        physical.add(master.getName())
    elif not master.isBlock():
        cells.add(master.getName())
    elif master.getName() not in masters:
        terms = [(t.getName(), t.getIoType()) for t in master.getMTerms() if t.getSigType() not in ("POWER", "GROUND")]
        masters[master.getName()] = buses(terms)

# taps and fillers have no signal pin and no liberty cell
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(sorted(physical))}}} {netlist_path}")

interface = {
    "design": block.getName(),
    "ports": buses([(t.getName(), t.getIoType()) for t in block.getBTerms()
                    if t.getSigType() not in ("POWER", "GROUND")]),
    "black_boxes": masters,
    "cells": sorted(cells),
}
with open(interface_path, "w") as handle:
    json.dump(interface, handle, indent=1)
print(f"scanshift: {len(block.getInsts())} instances, {len(cells)} cell types, {len(masters)} black boxes")
