import argparse
import collections
import re
import sys
from pathlib import Path

import odb

SIDES = ("west", "south", "east", "north")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def arguments():
    parser = argparse.ArgumentParser(description="pin order of a level's edges from its final database")
    parser.add_argument("database", help="a level's final database, such as build/rdx_group/6_final.odb")
    parser.add_argument("output", help="text file for the pin order, such as doc/pins/rdx_group.txt")
    parser.add_argument("--partitions", help="folder of the partitions' builds, default: the database's build folder")
    return parser.parse_args(sys.argv[1:])


def read_block(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def port_class(name):
    if name == "clk":
        return "clk"
    if name == "rst_n":
        return "rst_n"
    return re.match(r"[a-z0-9]+_", name).group(0) + "*"


def side_of(box, outline):
    if box.xMin() <= outline.xMin():
        return "west"
    if box.xMax() >= outline.xMax():
        return "east"
    if box.yMin() <= outline.yMin():
        return "south"
    if box.yMax() >= outline.yMax():
        return "north"
    return "inside"


# position along the edge, from its west or south end
def along(box, side, outline):
    if side in ("west", "east"):
        return (box.yMin() + box.yMax()) / 2 - outline.yMin()
    return (box.xMin() + box.xMax()) / 2 - outline.xMin()


# the centre at once, since a rectangle that the database returns may not outlive the next call
def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def block_pins(block):
    outline = block.getDieArea()
    pins = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            raise ValueError(f"{term.getName()} has {len(boxes)} pin shapes, one expected")
        box = boxes[0]
        side = side_of(box, outline)
        pins.append({"name": term.getName(), "direction": DIRECTIONS.get(term.getIoType(), term.getIoType()),
                     "class": port_class(term.getName()), "side": side, "layer": box.getTechLayer().getName(),
                     "position": along(box, side, outline),
                     "shape": (box.getTechLayer().getName(), box.xMin() - outline.xMin(), box.yMin() - outline.yMin(),
                               box.xMax() - outline.xMin(), box.yMax() - outline.yMin())})
    return pins


def ordered(pins):
    return sorted(pins, key=lambda pin: (SIDES.index(pin["side"]) if pin["side"] in SIDES else len(SIDES),
                                         pin["position"], pin["name"]))


def add_pitch(pins):
    last = {}
    for pin in ordered(pins):
        key = (pin["side"], pin["layer"])
        pin["pitch"] = pin["position"] - last[key] if key in last else None
        last[key] = pin["position"]


def um(value, scale):
    return f"{value / scale:.3f}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def class_rows(pins, scale):
    rows = [["ports", "side", "layers", "pins", "first (um)", "last (um)", "pitch (um)", "smallest pitch (um)"]]
    groups = collections.OrderedDict()
    for pin in ordered(pins):
        groups.setdefault((pin["class"], pin["side"]), []).append(pin)
    for (name, side), members in groups.items():
        gaps = collections.Counter()
        by_layer = collections.defaultdict(list)
        for pin in members:
            by_layer[pin["layer"]].append(pin["position"])
        for positions in by_layer.values():
            gaps.update(later - earlier for earlier, later in zip(positions, positions[1:]))
        common = gaps.most_common(1)[0][0] if gaps else None
        rows.append([name, side, ", ".join(sorted(by_layer)), str(len(members)), um(members[0]["position"], scale),
                     um(members[-1]["position"], scale), um(common, scale) if common is not None else "",
                     um(min(gaps), scale) if gaps else ""])
    return rows


def pin_rows(pins, scale):
    rows = [["pin", "direction", "side", "layer", "position (um)", "pitch (um)"]]
    for pin in ordered(pins):
        rows.append([pin["name"], pin["direction"], pin["side"], pin["layer"], um(pin["position"], scale),
                     um(pin["pitch"], scale) if pin["pitch"] is not None else ""])
    return rows


def inversions(values):
    return sum(1 for first in range(len(values)) for second in range(first + 1, len(values))
               if values[first] > values[second])


# partitions: the abstract that the top placed against the partition's own final pins, the side and order of
# each class at every instance, and the order of the pins across each channel
def check_partitions(block, build, scale):
    lines = []
    failures = []
    instances = [instance for instance in block.getInsts() if instance.getMaster().isBlock()
                 and (build / instance.getMaster().getName()).is_dir()]
    own = {}
    for master in sorted({instance.getMaster().getName() for instance in instances}):
        pins = block_pins(read_block(build / master / "6_final.odb"))
        own[master] = {pin["name"]: pin for pin in pins}

        abstract = {}
        for mterm in block.getDataBase().findMaster(master).getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            abstract[mterm.getName()] = shapes
        differing = sorted(name for name in set(abstract) | set(own[master])
                           if name not in abstract or name not in own[master]
                           or abstract[name] != [own[master][name]["shape"]])
        if differing:
            failures.append(f"{master}: {len(differing)} pins of the top's abstract differ from "
                            f"{build / master / '6_final.odb'}, first {differing[0]}")
        lines.append(f"{master}: {len(abstract) - len(differing)} of {len(own[master])} pins of the abstract in the "
                     f"top equal those of {build / master / '6_final.odb'}.")

    rows = [["instance", "master", "orientation", "origin x (um)", "origin y (um)", "ports at their own side and "
             "order"]]
    for instance in sorted(instances, key=lambda instance: instance.getName()):
        master = instance.getMaster().getName()
        outline = instance.getBBox()
        placed = collections.defaultdict(list)
        for iterm in instance.getITerms():
            name = iterm.getMTerm().getName()
            if name not in own[master]:
                continue
            box = iterm.getBBox()
            side = side_of(box, outline)
            placed[own[master][name]["class"]].append((side, along(box, side, outline), name))
        kept = []
        for name, members in sorted(placed.items()):
            members.sort()
            expected = sorted((own[master][pin]["side"], own[master][pin]["position"], pin)
                              for _, _, pin in members)
            if [(side, pin) for side, _, pin in members] == [(side, pin) for side, _, pin in expected]:
                kept.append(name)
            else:
                failures.append(f"{instance.getName()}: {name} leaves its side or order in orientation "
                                f"{instance.getOrient()}")
        origin = instance.getLocation()
        rows.append([instance.getName(), master, str(instance.getOrient()), um(origin[0], scale),
                     um(origin[1], scale), f"{len(kept)} of {len(placed)} classes"])
    lines += [""] + table(rows)

    # a channel: nets from a partition pin straight to a pin of another partition or of the top
    channels = collections.defaultdict(list)
    names = {instance.getName() for instance in instances}
    for net in block.getNets():
        ends = [iterm for iterm in net.getITerms() if iterm.getInst().getName() in names]
        if len(ends) != len(net.getITerms()) or len(ends) + len(net.getBTerms()) != 2 or not ends:
            continue
        points = []
        for iterm in ends:
            points.append((iterm.getInst().getName(), port_class(iterm.getMTerm().getName()),
                           centre(iterm.getBBox())))
        for term in net.getBTerms():
            points.append(("top", port_class(term.getName()), centre(next(iter(term.getBPins())).getBBox())))
        points.sort(key=lambda point: point[0])
        channels[(points[0][0], points[0][1], points[1][0], points[1][1])].append((points[0][2], points[1][2]))

    # the top's pins that a partition repeats by name, through the top's own port buffers
    holders = collections.defaultdict(list)
    for instance in instances:
        for iterm in instance.getITerms():
            holders[iterm.getMTerm().getName()].append(iterm)
    for term in block.getBTerms():
        if len(holders.get(term.getName(), [])) != 1 or term.getNet() is None:
            continue
        iterm = holders[term.getName()][0]
        if iterm.getNet() is not None and iterm.getNet().getName() == term.getNet().getName():
            continue
        key = ("top", port_class(term.getName()), iterm.getInst().getName(), port_class(term.getName()))
        channels[key].append((centre(next(iter(term.getBPins())).getBBox()), centre(iterm.getBBox())))

    rows = [["from", "to", "pins", "crossings", "largest offset (um)"]]
    for (first, first_class, second, second_class), pairs in sorted(channels.items()):
        # the pins of one end spread along the channel
        spreads = [max(end[axis] for end, _ in pairs) - min(end[axis] for end, _ in pairs) for axis in (0, 1)]
        along_channel = 0 if spreads[0] >= spreads[1] else 1
        pairs.sort(key=lambda pair: pair[0][along_channel])
        offsets = [abs(first_end[along_channel] - second_end[along_channel]) for first_end, second_end in pairs]
        crossings = inversions([second_end[along_channel] for _, second_end in pairs])
        if crossings:
            failures.append(f"{first} {first_class} to {second} {second_class}: {crossings} crossings")
        rows.append([f"{first} {first_class}", f"{second} {second_class}", str(len(pairs)), str(crossings),
                     um(max(offsets), scale)])
    lines += [""] + table(rows)
    return lines, failures


def main():
    options = arguments()
    block = read_block(options.database)
    scale = block.getDbUnitsPerMicron()
    level = block.getName()
    outline = block.getDieArea()
    pins = block_pins(block)
    add_pitch(pins)
    failures = [f"{pin['name']} is not on an edge" for pin in pins if pin["side"] == "inside"]

    lines = [f"# generated by flow/pin_order.py (make pins) from {options.database}; do not edit", ""]
    lines.append(f"{level}, outline {um(outline.dx(), scale)} x {um(outline.dy(), scale)} um, {len(pins)} signal "
                 "pins. A position is the pin's centre from the west or south end of its edge, and a pitch is the "
                 "distance to the previous pin on the same edge and layer.")
    lines += [""] + table(class_rows(pins, scale))

    build = Path(options.partitions) if options.partitions else Path(options.database).parent.parent
    if any((build / instance.getMaster().getName()).is_dir() for instance in block.getInsts()
           if instance.getMaster().isBlock()):
        partition_lines, partition_failures = check_partitions(block, build, scale)
        lines += [""] + partition_lines
        failures += partition_failures

    lines += [""] + table(pin_rows(pins, scale))
    output = Path(options.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL {level}: {failure}")
    print(f"{level}: {len(pins)} pins to {output}, {len(failures)} failures")
    return 1 if failures else 0


sys.exit(main())
