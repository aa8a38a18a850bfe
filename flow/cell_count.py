import json
import re
import sys

out = sys.argv[1]
with open(f"{out}/synth_stat.json") as handle:
    stat = json.load(handle)
modules = stat.get("modules", {})
top = stat.get("design") or next(iter(modules.values()))
by_type = top.get("num_cells_by_type", {})

flops = sum(count for cell, count in by_type.items() if re.match(r"DFF|SDF", cell))
gates = sum(count for cell, count in by_type.items() if cell.startswith("ICG"))
macros = sum(count for cell, count in by_type.items() if not cell.endswith(("_L", "_R", "_SL")))
cells = top.get("num_cells", sum(by_type.values()))
lines = [
    f"cells {cells}",
    f"standard_cells {cells - macros}",
    f"flip_flops {flops}",
    f"clock_gates {gates}",
    f"macros {macros}",
    f"area_um2 {top.get('area', 0):.1f}",
]
with open(f"{out}/synth_cells.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(" ".join(lines))
