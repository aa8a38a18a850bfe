import collections
import sys

import geometry
import scan
from splitter_regions import Rows, pin_of

# east port registers beside their pins, in the column between the last group and the die's east edge. placed freely
# they gathered at the merge's output in the north band, up to 100 um from their pins: the outputs crossed that on
# wire buffers (-31.6 ps at east_data[57]) and the one gate's tree spread them over 106 ps (run make-signoff).
COLUMN_INSET = 1.0
ROW_LIMIT = 3


def port_registers(block):
    found = []
    for instance in block.getInsts():
        if not scan.SCAN.match(instance.getMaster().getName()):
            continue
        term = pin_of(instance)
        if term is not None and term.getName().startswith("east_"):
            found.append((term, instance))
            continue
        net = instance.findITerm("D").getNet()
        if net is not None and any(bterm.getName().startswith("east_") for bterm in net.getBTerms()):
            found.append((net.getBTerms()[0], instance))
    return found


def apply(block, to_dbu):
    rows = Rows(block)
    west = to_dbu(geometry.group_origin(3)[0] + geometry.GROUP_WIDTH + COLUMN_INSET)
    registers = port_registers(block)
    if not registers:
        sys.exit("floorplan: no east port register")
    height = rows.rows[0].getSite().getHeight()
    filled = collections.Counter()
    ends = {}
    placed = 0
    for term, instance in sorted(registers, key=lambda pair: pair[0].getBPins()[0].getBBox().yMin()):
        box = term.getBPins()[0].getBBox()
        y = (box.yMin() + box.yMax()) // 2

        # the row nearest the pin, a row further for each register already in it, at most ROW_LIMIT a row
        def cost(row):
            return abs(row.getOrigin()[1] + height // 2 - y) / height + filled[row.getOrigin()[1]]

        usable = [row for row in rows.rows if row.getBBox().xMax() > west and filled[row.getOrigin()[1]] < ROW_LIMIT]
        row = min(usable, key=cost)
        key = row.getOrigin()[1]
        width = instance.getMaster().getWidth()
        east = ends.get(key, row.getBBox().xMax())
        x = east - width
        x -= (x - row.getOrigin()[0]) % rows.site
        while any(x < high and x + width > low for low, high in rows.blocked[key]):
            x -= rows.site
        if x < west:
            sys.exit(f"floorplan: no room for {instance.getName()} in the east column")
        rows.place(instance, row, x)
        ends[key] = x
        filled[key] += 1
        placed += 1
    print(f"east port: {placed} registers beside their pins, x from {west / to_dbu(1):.1f} um")
