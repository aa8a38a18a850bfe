import collections
import os
import re
import sys

import odb

import geometry
import scan

# the band's registers in three layers of rows. a cut across the band then meets the beat about twice, once as the
# radix register's input to a buffer slice further east and once as the distribution bus, which reaches every
# group's queue; placed freely, the queues of groups 0 and 1 sat east of the buffer and their head words ran back
# west across it, and the hash logic sat east of the buffer too (run place-rdx_splitter).
#
# north: the link registers, each under its output pin
# middle: each group's word queue under the group, a bit slice a column position, ordered by its link pin
# south: the west buffer's 558 bit slices, each its 8 entries' registers, from BUFFER_WEST east; the hash logic
# takes the rows west of them
# west edge: the west port registers, each beside its pin, in a strip that group 0's queue leaves free
#
# the slices' registers take about a third of their rows, leaving the placer room for the read multiplexers at its
# target density of 0.5.
LINK_ROWS = 10
QUEUE_ROWS = 48
BUFFER_WEST = 100.0
BUFFER_EAST = 394.0
BUFFER_WEST_LAYERED = 24.0
QUEUE_INSET = 1.2
PORT_WEST = 1.6
PORT_STRIP = 12.0
PORT_ROW = 7
BUFFER_NAME = re.compile(r"u_west_buffer\.entries\\?\[(\d+)\\?\]_reg$")
QUEUE_NAME = re.compile(r"g_group\\?\[(\d)\\?\]\.u_word_queue\.g_entry\\?\[(\d)\\?\]\.word\\?\[(\d+)\\?\]_reg$")


def pin_of(instance):
    for term in instance.getITerms():
        if not term.isOutputSignal() or term.getNet() is None:
            continue
        net = term.getNet()
        if net.getBTerms():
            return net.getBTerms()[0]
        for load in net.getITerms():
            if load.isInputSignal() and load.getInst().getMaster().getName().startswith(("INV", "BUF")):
                driven = [out for out in load.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
                if driven and driven[0].getNet().getBTerms():
                    return driven[0].getNet().getBTerms()[0]
    return None


# registers reached from an instance's outputs through at most a few combinational cells
def registers_after(instance, depth=4):
    found = set()
    pending = [(instance, 0)]
    seen = {instance.getName()}
    while pending:
        current, level = pending.pop()
        for term in current.getITerms():
            if not term.isOutputSignal() or term.getNet() is None:
                continue
            for load in term.getNet().getITerms():
                target = load.getInst()
                if target.getName() in seen or not load.isInputSignal():
                    continue
                seen.add(target.getName())
                if target.getMaster().isSequential():
                    found.add(target)
                elif level < depth:
                    pending.append((target, level + 1))
    return found


# combinational cells in the fan-in of a net, back to registers and ports
def cone(net, depth=6):
    cells = set()
    pending = [(net, 0)]
    while pending:
        current, level = pending.pop()
        for term in current.getITerms():
            if not term.isOutputSignal():
                continue
            driver = term.getInst()
            if driver.getMaster().isSequential() or driver.getName() in cells or level >= depth:
                continue
            cells.add(driver.getName())
            for source in driver.getITerms():
                if source.isInputSignal() and source.getNet() is not None and source.getNet().getSigType() == "SIGNAL":
                    pending.append((source.getNet(), level + 1))
    return cells


# each slice's own logic: cells of its cone that no other slice's cone holds
def own_cells(block, cones):
    owners = collections.Counter(name for cells in cones.values() for name in cells)
    return {key: [block.findInst(name) for name in sorted(cells) if owners[name] == 1] for key, cells in cones.items()}


class Rows:
    def __init__(self, block):
        self.rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
        self.site = self.rows[0].getSite().getWidth()
        self.blocked = collections.defaultdict(list)
        for instance in block.getInsts():
            if instance.getPlacementStatus() == "FIXED" and not instance.getMaster().isBlock():
                box = instance.getBBox()
                self.blocked[box.yMin()].append((box.xMin(), box.xMax()))

    # the first free site from x east, in a row, clear of taps and of cells placed before
    def place(self, instance, row, x):
        width = instance.getMaster().getWidth()
        y = row.getOrigin()[1]
        x -= (x - row.getOrigin()[0]) % self.site
        while any(x < high and x + width > low for low, high in self.blocked[y]):
            x += self.site
        instance.setOrient(row.getOrient())
        instance.setLocation(x, y)
        instance.setPlacementStatus("FIRM")
        self.blocked[y].append((x, x + width))
        return x + width

    # cells beside a slice's registers, row by row inside its tile; what doesn't fit stays free
    def fill(self, instances, tile_rows, west, east):
        placed = 0
        cursor = [west] * len(tile_rows)
        for instance in sorted(instances, key=lambda cell: -cell.getMaster().getWidth()):
            width = instance.getMaster().getWidth()
            row = min(range(len(tile_rows)), key=lambda index: cursor[index])
            if cursor[row] + width > east:
                continue
            end = self.place(instance, tile_rows[row], cursor[row])
            if end > east:
                instance.setPlacementStatus("PLACED")
                self.blocked[tile_rows[row].getOrigin()[1]].pop()
                continue
            cursor[row] = end
            placed += 1
        return placed


def place_links(block, rows, north):
    places = {}
    for index in range(4):
        flops = []
        for instance in block.getInsts():
            if instance.getName().startswith(f"link{index}_") and scan.SCAN.match(instance.getMaster().getName()):
                term = pin_of(instance)
                if term is None:
                    sys.exit(f"floorplan: link register {instance.getName()} drives no pin")
                box = term.getBPins()[0].getBBox()
                flops.append(((box.xMin() + box.xMax()) // 2, instance))
        if not flops:
            sys.exit(f"floorplan: no link registers of group {index}")
        ends = [0] * len(north)
        for target, instance in sorted(flops, key=lambda flop: flop[0]):
            x = target - instance.getMaster().getWidth() // 2
            choice = min(range(len(north)), key=lambda row: (max(x, ends[row]) - x, -row))
            ends[choice] = rows.place(instance, north[-1 - choice], max(x, ends[choice]))
            places[instance.getName()] = target
    print(f"link registers: {len(places)} under their pins in the {len(north)} north rows")
    return places


def slices_by(block, pattern, key):
    slices = collections.defaultdict(list)
    for instance in block.getInsts():
        match = pattern.match(instance.getName())
        if match:
            slices[key(match, instance)].append(instance)
    return slices


def place_queues(block, rows, middle, link_places, to_dbu, fill=True):
    slices = slices_by(block, QUEUE_NAME, lambda match, _: (int(match.group(1)), int(match.group(3))))
    if not slices or {len(members) for members in slices.values()} != {4}:
        sys.exit("floorplan: word queue slices are not 4 registers each")

    # each slice feeds one link register through its read multiplexer, and takes its words from the dispatch
    links = {}
    cones = {}
    for key, members in slices.items():
        found = [link for link in registers_after(members[0]) if link.getName() in link_places]
        if not found:
            sys.exit(f"floorplan: queue slice {key} reaches no link register")
        links[key] = found[0]
        cells = cone(found[0].findITerm("D").getNet())
        for member in members:
            cells |= cone(member.findITerm("D").getNet())
        cones[key] = cells
    own = own_cells(block, cones)

    tiles = len(middle) // 2
    count = 0
    beside = 0
    for index in range(4):
        group = sorted((link_places[links[key].getName()], key[1], key) for key in slices if key[0] == index)
        columns = -(-len(group) // tiles)
        inset = PORT_STRIP if index == 0 else QUEUE_INSET
        west = to_dbu(geometry.group_origin(index)[0] - geometry.SPLITTER_X + inset)
        width = to_dbu(geometry.GROUP_WIDTH - inset - QUEUE_INSET)
        pitch = width // columns
        for rank, (_, _, key) in enumerate(group):
            column, tile = divmod(rank, tiles)
            members = sorted(slices[key], key=lambda instance: instance.getName())
            tile_rows = middle[tile * 2:tile * 2 + 2]
            x = west + column * pitch
            for position, instance in enumerate(members):
                rows.place(instance, tile_rows[position // 2], x + (position % 2) * instance.getMaster().getWidth())
            if fill:
                beside += rows.fill(own[key], tile_rows, x + 2 * members[0].getMaster().getWidth(), x + pitch)
        count += len(group)
    print(f"word queues: {count} slices in the {len(middle)} rows under the link registers, {beside} of their "
          f"own dispatch and read cells beside them")


def place_buffer(block, rows, south, to_dbu, fill=True, west_edge=BUFFER_WEST):
    slices = slices_by(block, BUFFER_NAME, lambda _, instance: instance.findITerm("D").getNet().getName())
    if not slices or {len(members) for members in slices.values()} != {8}:
        sys.exit("floorplan: west buffer slices are not 8 registers each")

    def first_entry(members):
        return min(int(BUFFER_NAME.match(member.getName()).group(1)) for member in members)

    ordered = sorted(slices.values(), key=first_entry)

    # each slice's radix register drives it, and its read multiplexer feeds one distribution register
    registers = {}
    cones = {}
    for index, members in enumerate(ordered):
        own_registers = [register for register in registers_after(members[0])
                         if register.getName().startswith("distribution_")]
        cells = set()
        for register in own_registers:
            cells |= cone(register.findITerm("D").getNet())
        driver = members[0].findITerm("D").getNet().getFirstOutput()
        while driver is not None and not driver.getInst().getMaster().isSequential():
            cells.add(driver.getInst().getName())
            inputs = [term for term in driver.getInst().getITerms() if term.isInputSignal() and term.getNet()]
            driver = inputs[0].getNet().getFirstOutput() if len(inputs) == 1 else None
        if driver is not None and driver.getInst().getName().startswith("radix_"):
            own_registers.append(driver.getInst())
        registers[index] = own_registers
        cones[index] = cells
    own = own_cells(block, cones)

    tiles = len(south) // 4
    columns = -(-len(ordered) // tiles)
    west = to_dbu(west_edge)
    pitch = (to_dbu(BUFFER_EAST) - west) // columns
    beside = 0
    for index, members in enumerate(ordered):
        column, tile = divmod(index, tiles)
        members.sort(key=lambda instance: int(BUFFER_NAME.match(instance.getName()).group(1)))
        tile_rows = south[tile * 4:tile * 4 + 4]
        x = west + column * pitch
        for position, instance in enumerate(members):
            rows.place(instance, tile_rows[position // 2], x + (position % 2) * instance.getMaster().getWidth())
        if fill:
            beside += rows.fill(registers[index] + own[index], tile_rows, x + 2 * members[0].getMaster().getWidth(),
                                x + pitch)
    print(f"west buffer: {len(ordered)} slices in {columns} columns of {tiles}, x {west_edge} to {BUFFER_EAST} um, "
          f"{beside} of their own radix, distribution and read cells beside them")


# west port registers beside their pins, so that the hash logic stays at the west end with them
def place_port(block, rows, to_dbu):
    count = 0
    ends = {}
    filled = {}
    usable = rows.rows[:-LINK_ROWS]
    for instance in sorted(block.getInsts(), key=lambda cell: cell.getName()):
        if not instance.getName().startswith("port_data") or not instance.getMaster().isSequential():
            continue
        net = instance.findITerm("D").getNet()
        term = net.getBTerms()[0] if net is not None and net.getBTerms() else None
        if term is None:
            sys.exit(f"floorplan: west port register {instance.getName()} has no pin on its input")
        box = term.getBPins()[0].getBBox()
        y = (box.yMin() + box.yMax()) // 2
        height = usable[0].getSite().getHeight()

        # the row nearest the pin, a row further for every two registers already in it, and at most PORT_ROW a row
        def cost(candidate):
            distance = abs(candidate.getOrigin()[1] + height // 2 - y) / height
            return distance + filled.get(candidate.getOrigin()[1], 0) / 2

        row = min((candidate for candidate in usable if filled.get(candidate.getOrigin()[1], 0) < PORT_ROW), key=cost)
        key = row.getOrigin()[1]
        ends[key] = rows.place(instance, row, ends.get(key, to_dbu(PORT_WEST)))
        filled[key] = filled.get(key, 0) + 1
        count += 1
    print(f"west port: {count} registers beside their pins")


# west_ready and west_credit come from registers of their own, each in the row beside its pin at the west edge: placed
# freely, the credit register sat 233 um east of its pin (run route-rdx_splitter-pass)
def place_west_outputs(block, rows, to_dbu):
    placed = []
    for instance in block.getInsts():
        if not scan.SCAN.match(instance.getMaster().getName()):
            continue
        term = pin_of(instance)
        if term is None or term.getName() not in ("west_ready", "west_credit"):
            continue
        box = term.getBPins()[0].getBBox()
        y = (box.yMin() + box.yMax()) // 2
        row = min(rows.rows, key=lambda candidate: abs(candidate.getOrigin()[1] + candidate.getSite().getHeight() // 2 - y))
        rows.place(instance, row, to_dbu(PORT_WEST))
        placed.append(term.getName())
    if sorted(placed) != ["west_credit", "west_ready"]:
        sys.exit(f"floorplan: west_ready and west_credit need a register each beside their pins, found {placed}")
    print("west port: west_ready and west_credit registers beside their pins")


# each group's distribution copy under its group, its registers spread evenly over the middle rows of the group's
# width in the order of their bits, so that the dispatch and the word queue gather around them
COPY_NAME = re.compile(r"g_group\\?\[(\d)\\?\]\.(u_distribution\.|distribution_)")


def place_copies(block, rows, middle, to_dbu):  # middle: the rows to take
    copies = collections.defaultdict(list)
    for instance in block.getInsts():
        match = COPY_NAME.match(instance.getName())
        if match and instance.getMaster().isSequential():
            copies[int(match.group(1))].append(instance)
    if sorted(copies) != [0, 1, 2, 3]:
        sys.exit(f"floorplan: distribution copies found for groups {sorted(copies)}, not 0 to 3")
    for index, members in sorted(copies.items()):
        members.sort(key=lambda instance: geometry.natural_key(instance.getName()))
        inset = PORT_STRIP if index == 0 else QUEUE_INSET
        west = to_dbu(geometry.group_origin(index)[0] - geometry.SPLITTER_X + inset)
        width = to_dbu(geometry.GROUP_WIDTH - inset - QUEUE_INSET)
        columns = -(-len(members) // len(middle))
        pitch = width // columns
        for rank, instance in enumerate(members):
            column, row = divmod(rank, len(middle))
            rows.place(instance, middle[row], west + column * pitch)
    print(f"distribution copies: {', '.join(str(len(copies[index])) for index in range(4))} registers under their "
          f"groups in {len(middle)} rows")


# the band's shared control registers, anchored in the middle of the band: placed freely they gathered at its east
# end beyond group 3 (x = 400 to 420 um), the radix registers' gated clock took a leaf across 175 um to reach them
# (272 ps), and the path from radix_coarse to the head selects missed by 195.4 ps at global route (run
# route-rdx_splitter-copies). in the middle, the room loop reaches every group's queue in at most half the band's
# width each way. each group's queue pointers and link credits stay free: anchored under the group's link credit
# pin they stood 120 um west of their queue, and the tail pointer's select took 242 ps to reach it (-119.5 ps in
# the same run).
CENTRAL_CONTROL = re.compile(r"(radix_(coarse|kind|lane_valid|valid)|u_west_buffer\.(empty|head|tail|g_head_slice)|"
                             r"u_west_port\.credits_pending)[\\\[_.]")
CONTROL_X = 200.0


def place_control(block, rows, middle, to_dbu):
    central = [instance for instance in block.getInsts()
               if instance.getMaster().isSequential() and CENTRAL_CONTROL.match(instance.getName())]
    if not central:
        sys.exit("floorplan: no shared control registers found")
    central.sort(key=lambda instance: geometry.natural_key(instance.getName()))
    width = central[0].getMaster().getWidth()
    columns = -(-len(central) // len(middle))
    west = to_dbu(CONTROL_X) - columns * width // 2
    for rank, instance in enumerate(central):
        column, row = divmod(rank, len(middle))
        rows.place(instance, middle[row], west + column * width)
    print(f"control: {len(central)} shared registers at x = {CONTROL_X} um")


# supply via stacks
# each M5 strap pair meets every rail of its net with a stack of vias down to the M2 rail (V2, V3 and V4, with M3
# and M4 pads and an M3 patch for the pad's area), so at each pair an M4 pad stands on one track in 5.6 all up the
# band. the band's middle carries about 1,450 signal nets across every cut from x = 210 to 290 um, and its global
# route fills M4 and M6 to about 90% there: after the detailed route's 9th iteration 834 of 1,040 markers, and after
# its 18th 628 of 1,152, lay within 0.5 um of a strap pair, at x = 212 to 266 um (run route-rdx_splitter-stacks).
# between STACKS_WEST and STACKS_EAST each pair keeps the stacks of every other rail of its net, the next pair those
# of the others, so that each rail is fed every 10.8 um there and each pair's column has half the pads. the west end,
# whose clock port buffers draw the band's worst drop (run route-rdx_splitter-pins), and the east end, crossed by
# under 900 nets, keep them all. the rails' own drop over 10.8 um is about 0.7 mV by hand (M1 and M2 in parallel,
# 28 ohm/um, 1.7 uA/um).
STACKS_WEST = 60.0
STACKS_EAST = 380.0
STRAP_OFFSET = 0.3
STRAP_PITCH = 5.4


def thin_supply_stacks(block, to_dbu):
    core = block.getCoreArea()
    row_height = block.getRows()[0].getSite().getHeight()
    west = to_dbu(STACKS_WEST)
    east = to_dbu(STACKS_EAST)
    removed = 0
    kept = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            stacks = collections.defaultdict(list)
            fills = collections.defaultdict(list)
            for box in swire.getWires():
                if not box.isVia():
                    # pdngen's M3 patch on each stack, for the pad's minimum area
                    if box.getWireShapeType() == "DRCFILL":
                        fills[((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)].append(box)
                    continue
                via = box.getBlockVia() or box.getTechVia()
                if (via.getBottomLayer().getName(), via.getTopLayer().getName()) not in \
                        (("M2", "M3"), ("M3", "M4"), ("M4", "M5")):
                    continue
                stacks[tuple(box.getViaXY())].append(box)
            for (x, y), boxes in stacks.items():
                if len(boxes) != 3:
                    sys.exit(f"floorplan: supply stack of {net.getName()} at ({x}, {y}) has {len(boxes)} vias, not 3")
                if not west <= x <= east:
                    kept += 1
                    continue
                strap = round((x - core.xMin() - to_dbu(STRAP_OFFSET)) / to_dbu(STRAP_PITCH))
                rail = round((y - core.yMin()) / row_height) // 2
                if (strap + rail) % 2:
                    patches = fills.get((x, y), [])
                    if len(patches) != 1:
                        sys.exit(f"floorplan: supply stack of {net.getName()} at ({x}, {y}) has {len(patches)} M3 "
                                 f"patches, not 1")
                    for box in boxes + patches:
                        odb.dbSBox_destroy(box)
                    removed += 1
                else:
                    kept += 1
    if not removed or not kept:
        sys.exit(f"floorplan: supply stacks {removed} removed and {kept} kept")
    print(f"supply: {removed} of {removed + kept} M2 to M5 via stacks removed between x = {STACKS_WEST} and "
          f"{STACKS_EAST} um")


# SPLITTER_ANCHORS names what stands anchored besides the link registers: "slices" adds the queues and the buffer,
# "port" the west port registers. with the slices, global routing overflowed by 36,502 against 1,138 for the freely
# placed band, and the west port anchored raised the busiest cut at global placement from 1,410 to 1,592 nets
# (route-rdx_splitter), so by default only the link registers stand at their pins.
def apply(block, to_dbu):
    anchors = os.environ.get("SPLITTER_ANCHORS", "").split()
    rows = Rows(block)
    north = rows.rows[-LINK_ROWS:]
    middle = rows.rows[-LINK_ROWS - QUEUE_ROWS:-LINK_ROWS]
    south = rows.rows[:-LINK_ROWS - QUEUE_ROWS]
    thin_supply_stacks(block, to_dbu)
    link_places = place_links(block, rows, north)
    place_west_outputs(block, rows, to_dbu)
    if "slices" in anchors:
        place_queues(block, rows, middle, link_places, to_dbu)
        place_buffer(block, rows, south, to_dbu)
    if "control" in anchors:
        place_control(block, rows, middle, to_dbu)
    if "queues" in anchors:
        place_queues(block, rows, middle, link_places, to_dbu, fill=False)
    if "buffer" in anchors:
        place_buffer(block, rows, south, to_dbu, fill=False, west_edge=BUFFER_WEST_LAYERED)
    if "copies" in anchors:
        place_copies(block, rows, south if "buffer" in anchors else middle, to_dbu)
    if "port" in anchors:
        place_port(block, rows, to_dbu)
