#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parents[2]
FLOW = ROOT / "flow"
TARGETS = Path(__file__).resolve().parent / "targets.toml"
LEVELS = ["rdx_group", "rdx_splitter", "fritzlar_rdx"]
SUMMARY = re.compile(r"^\d+ passed, \d+ failed$")

# kit cells that a scan path may pass through
BUFFER = re.compile(r"(BUF|INV|HB\d)")


class Unreadable(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="holds a level's database and the flow's settings to the floorplan "
                                     "and scan targets")
    parser.add_argument("database", help="a level's database, such as build/rdx_group/3_2_scan.odb")
    parser.add_argument("--level", help="default: the folder that holds the database")
    parser.add_argument("--chains", help="default: scan_chains.json beside the database")
    parser.add_argument("--floorplan", help="the floorplan that sets the utilization, default: 2_floorplan.odb beside "
                        "the database")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the whole check")
    return parser.parse_args()


# plain python has no odb, so the check runs itself again inside openroad
def run_in_openroad(options):
    command = [os.environ.get("OPENROAD", "openroad"), "-python", "-exit", str(Path(__file__).resolve()),
               *sys.argv[1:]]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL check: openroad did not finish ({error})")
        print("0 passed, 1 failed")
        return 1
    lines = [line for line in result.stdout.splitlines() if not line.startswith(("OpenROAD ", "Features ",
             "This program ", "Components of ", "[WARNING ORD-0039]"))]
    print("\n".join(lines))
    if not lines or not SUMMARY.match(lines[-1]):
        print(result.stderr[-2000:])
        print(f"FAIL check: openroad ended with status {result.returncode} before the summary")
        print("0 passed, 1 failed")
        return 1
    return result.returncode


# settings

def make_variables(level):
    variables = {}
    for path in [FLOW / "settings.mk", FLOW / "levels" / f"{level}.mk"]:
        text = path.read_text().replace("\\\n", " ")
        for line in text.splitlines():
            match = re.match(r"^([A-Z_]+)\s*(:=|\?=|=)\s*(.*)$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in variables:
                continue
            variables[name] = value.strip()
    return variables


def variable(variables, name):
    if name not in variables:
        raise Unreadable(f"{name} is not set in flow/settings.mk or the level's settings")
    return variables[name]


def layer_range(text):
    match = re.fullmatch(r"(M\d+)-(M\d+)", text)
    if not match:
        raise Unreadable(f"cannot read the layer range '{text}'")
    return match.groups()


def macro_halo():
    text = (FLOW / "floorplan.py").read_text()
    match = re.search(r"tapcell\b[^)]*?-halo_width_x\s+([0-9.]+)\s+-halo_width_y\s+([0-9.]+)", text, re.S)
    if not match:
        raise Unreadable("no tapcell halo in flow/floorplan.py")
    return float(match.group(1)), float(match.group(2))


def pdn_layers(script):
    stripes = set()
    pins = set()
    for line in script.read_text().splitlines():
        line = line.split("#")[0]
        if line.strip().startswith("add_pdn_stripe"):
            match = re.search(r"-layer\s+(M\d+)", line)
            if not match:
                raise Unreadable(f"no layer in '{line.strip()}'")
            stripes.add(match.group(1))
        if line.strip().startswith("define_pdn_grid"):
            match = re.search(r"-pins\s+\{?([^}-]+)\}?", line)
            if match:
                pins.update(match.group(1).split())
    if not stripes:
        raise Unreadable(f"no stripes in {script}")
    return stripes, pins


def geometry():
    sys.path.insert(0, str(FLOW))
    import geometry as module
    return module


def limits(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    with open(path, "rb") as handle:
        routing = tomllib.load(handle).get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        raise Unreadable(f"no [routing] layers in {path.relative_to(ROOT)}")
    return routing["top_layer"], routing["top_supply_layer"]


# database access

class Database:

    def __init__(self, path):
        from openroad import Design, Tech
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(str(path))
        self.block = self.design.getBlock()
        if self.block is None:
            raise Unreadable(f"{path} holds no block")
        self.dbu = self.block.getDbUnitsPerMicron()
        self.instances = list(self.block.getInsts())
        self.macros = [instance for instance in self.instances if instance.getMaster().isBlock()]
        self.cells = [instance for instance in self.instances if not instance.getMaster().isBlock()]

    def um(self, value):
        return value / self.dbu

    def level(self, name):
        layer = self.block.getDataBase().getTech().findLayer(name)
        if layer is None or layer.getRoutingLevel() == 0:
            raise Unreadable(f"{name} is no routing layer")
        return layer.getRoutingLevel()


def is_scan_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return master.isSequential() and "SI" in names and "SE" in names


def is_clock_gate(master):
    return master.isSequential() and master.findMTerm("GCLK") is not None


def is_buffer(master):
    return BUFFER.match(master.getName()) is not None and not master.isSequential() and not master.isBlock()


def output_net(instance):
    for term in instance.getITerms():
        if term.isOutputSignal() and term.getNet() is not None:
            return term.getNet()
    return None


def input_net(instance):
    for term in instance.getITerms():
        if term.isInputSignal() and term.getSigType() == "SIGNAL":
            return term.getNet()
    return None


# scan inputs and scan ports that a net reaches, through buffers and inverters
def scan_targets(net):
    found = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for term in current.getBTerms():
            if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
                found.append(("port", term.getName(), None))
        for term in current.getITerms():
            if term.isOutputSignal():
                continue
            instance = term.getInst()
            master = instance.getMaster()
            pin = term.getMTerm().getName()
            if master.isBlock():
                if re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", instance, pin))
            elif pin == "SI" and is_scan_flop(master):
                found.append(("flop", instance, pin))
            elif is_buffer(master):
                frontier.append(output_net(instance))
    return found


# the port that drives a net, back through buffers and inverters
def source_port(net, known, limit=1000):
    path = []
    port = None
    while net is not None and len(path) < limit:
        if net.getId() in known:
            port = known[net.getId()]
            break
        path.append(net.getId())
        ports = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if ports:
            port = ports[0]
            break
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst().getMaster()):
            break
        net = input_net(drivers[0].getInst())
    for net_id in path:
        known[net_id] = port
    return port


def describe(target):
    kind, thing, pin = target
    if kind == "port":
        return thing
    return f"{thing.getName()}/{pin}"


# one chain from scan_in[chain] to scan_out[chain], through flops and partitions
def trace(database, chain, limit):
    block = database.block
    start = block.findBTerm(f"scan_in[{chain}]")
    if start is None:
        return None, [], [f"no port scan_in[{chain}]"]
    net = start.getNet()
    flops = []
    visited = set()
    partitions = []
    where = f"scan_in[{chain}]"
    for _ in range(limit):
        if net is None:
            return flops, partitions, [f"chain {chain} is open after {where}"]
        targets = scan_targets(net)
        if len(targets) != 1:
            reached = ", ".join(describe(target) for target in targets[:4]) or "nothing"
            return flops, partitions, [f"chain {chain}: {where} reaches {len(targets)} scan inputs ({reached})"]
        kind, thing, pin = targets[0]
        if kind == "port":
            if thing != f"scan_out[{chain}]":
                return flops, partitions, [f"chain {chain} ends at {thing}"]
            return flops, partitions, []
        if kind == "flop":
            if thing.getName() in visited:
                return flops, partitions, [f"chain {chain} loops back to {thing.getName()}"]
            visited.add(thing.getName())
            flops.append(thing)
            where = thing.getName()
            net = output_net(thing)
        else:
            partitions.append((thing.getName(), int(re.search(r"\d+", pin).group())))
            where = f"{thing.getName()}/{pin.replace('scan_in', 'scan_out')}"
            term = thing.findITerm(pin.replace("scan_in", "scan_out"))
            net = term.getNet() if term is not None else None
    return flops, partitions, [f"chain {chain} does not end within {limit} steps"]


# items

class Report:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, passed, name, figure, target, details=()):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure} (target {target})")
        for line in list(details)[:8]:
            print(f"    {line}")
        if len(details) > 8:
            print(f"    and {len(details) - 8} more")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def cannot_run(self, name, error):
        print(f"FAIL {name}: cannot run ({error})")
        self.failed += 1


def used_area(block):
    dbu = block.getDbUnitsPerMicron()
    used = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        if not master.isFiller():
            used += master.getWidth() * master.getHeight() / dbu / dbu
    core = block.getCoreArea()
    return used, core.dx() * core.dy() / dbu / dbu


# The floorplan sets the starting utilization. Placement adds buffers to a fixed outline, so a later database is
# shown beside it and has to share its core.
def utilization(report, database, targets, path, floorplan_path):
    used, core_area = used_area(database.block)
    figure = f"{100 * used / core_area:.1f}% at {path.stem}"
    if path.resolve() != floorplan_path.resolve():
        import odb
        if not floorplan_path.is_file():
            raise Unreadable(f"no floorplan database {floorplan_path}")
        floorplan = odb.dbDatabase.create()
        odb.read_db(floorplan, str(floorplan_path))
        block = floorplan.getChip().getBlock()
        if corners(block.getCoreArea()) != corners(database.block.getCoreArea()):
            raise Unreadable(f"{floorplan_path} has another core than {path}")
        later = figure
        used, core_area = used_area(block)
        figure = f"{100 * used / core_area:.1f}% at {floorplan_path.stem} ({later})"
    measured = 100 * used / core_area
    target = targets["utilization"]
    tolerance = targets["utilization_tolerance"]
    report.item(abs(measured - target) <= tolerance, "starting utilization",
                f"{figure}, cells, taps and macros {used:.0f} um2 over a core of {core_area:.0f} um2",
                f"{target:.0f}% +- {tolerance:.0f} points")

    plan = geometry()
    planned = {"rdx_group": plan.GROUP_UTILIZATION, "rdx_splitter": plan.SPLITTER_UTILIZATION}[targets["name"]]
    report.item(abs(100 * planned - target) < 0.05, "utilization in flow/geometry.py", f"{100 * planned:.1f}%",
                f"{target:.0f}%")


# An output named in port_registers comes straight from a flip-flop, through buffers and inverters at most, and
# every net on the way, the flop's output included, has no functional load besides the next cell. A scan input
# counts as no load, since the chains join every flop.
def functional_loads(net):
    return [term for term in net.getITerms()
            if term.isInputSignal() and not (term.getMTerm().getName() == "SI" and is_scan_flop(term.getInst().getMaster()))]


def port_registers(report, database, targets):
    problems = []
    figures = []
    for name in targets["port_registers"]:
        term = database.block.findBTerm(name)
        if term is None or term.getNet() is None:
            problems.append(f"no connected port {name}")
            continue
        net = term.getNet()
        expected = 0
        path = []
        while True:
            loads = functional_loads(net)
            if len(loads) != expected:
                problems.append(f"{name}: net {net.getName()} after {' <- '.join(path) or 'the port'} has "
                                f"{len(loads)} functional loads, {expected} expected")
                break
            drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
            if len(drivers) != 1:
                problems.append(f"{name}: net {net.getName()} has {len(drivers)} drivers")
                break
            cell = drivers[0].getInst()
            master = cell.getMaster()
            path.append(f"{cell.getName()} ({master.getName()})")
            if master.isSequential() and not is_clock_gate(master):
                figures.append(f"{name} from {cell.getName()}, {len(path) - 1} buffer or inverter stages")
                break
            if not is_buffer(master) or len(path) > 20:
                problems.append(f"{name}: driven by {' <- '.join(path)}, not a flip-flop")
                break
            net = input_net(cell)
            expected = 1
            if net is None:
                problems.append(f"{name}: {cell.getName()} has no input net")
                break
    report.item(not problems, "port registers", "; ".join(figures + problems) or "none named",
                "each named output driven by a flip-flop of its own", problems)


def overlaps(box, zone):
    return box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Rows are checked on every database, since the legalizer puts cells only on them. Global placement leaves cells
# off the rows, so cells are checked once every cell stands on a row.
def keepouts(report, database):
    halo_x, halo_y = macro_halo()
    dbu = database.dbu
    zones = []
    for macro in database.macros:
        box = macro.getBBox()
        zone = [box.xMin() - halo_x * dbu, box.yMin() - halo_y * dbu, box.xMax() + halo_x * dbu,
                box.yMax() + halo_y * dbu]
        halo = macro.getHalo()
        if halo is not None:
            zone = [min(zone[0], box.xMin() - halo.xMin()), min(zone[1], box.yMin() - halo.yMin()),
                    max(zone[2], box.xMax() + halo.xMax()), max(zone[3], box.yMax() + halo.yMax())]
        zones.append((macro.getName(), zone))

    inside = []
    rows = list(database.block.getRows())
    for row in rows:
        for name, zone in zones:
            if overlaps(corners(row.getBBox()), zone):
                inside.append(f"row {row.getName()} in the halo of {name}")
    row_ys = {row.getBBox().yMin() for row in rows}
    placed = [cell for cell in database.cells if cell.getPlacementStatus() not in ("NONE", "UNPLACED")]
    off_rows = sum(1 for cell in placed if cell.getBBox().yMin() not in row_ys)
    if off_rows == 0:
        for cell in placed:
            for name, zone in zones:
                if overlaps(corners(cell.getBBox()), zone):
                    inside.append(f"{cell.getName()} ({cell.getMaster().getName()}) in the halo of {name}")
        cells = f"{len(placed)} placed cells"
    else:
        cells = f"cells not checked, {off_rows} of {len(placed)} not yet on rows"
    report.item(not inside, "macro keep-outs",
                f"{len(inside)} rows or cells inside the {halo_x:g} x {halo_y:g} um halo of {len(zones)} macros "
                f"({len(rows)} rows, {cells})", "none, halo from the tapcell step of flow/floorplan.py", inside)


def edges_of(database, term):
    die = database.block.getDieArea()
    edges = set()
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                edges.add("W")
            if box.xMax() >= die.xMax():
                edges.add("E")
            if box.yMin() <= die.yMin():
                edges.add("S")
            if box.yMax() >= die.yMax():
                edges.add("N")
    return edges


def pin_sides(report, database, targets):
    rules = [(re.compile(pattern), edge) for pattern, edge in targets["pins"]]
    counts = {}
    wrong = []
    for term in database.block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        expected = next((edge for pattern, edge in rules if pattern.search(name)), None)
        if expected is None:
            wrong.append(f"{name} matches no pin rule")
            continue
        found = edges_of(database, term)
        if found != {expected}:
            wrong.append(f"{name} on {''.join(sorted(found)) or 'no edge'}, not {expected}")
        else:
            counts[expected] = counts.get(expected, 0) + 1
    figure = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())) or "no pins"
    target = ", ".join(f"{pattern} {edge}" for pattern, edge in targets["pins"])
    report.item(not wrong, "pin sides", f"{figure}, {len(wrong)} misplaced", target, wrong)


def pin_centres(database, instance, names=None):
    places = []
    for term in instance.getITerms():
        if term.getSigType() != "SIGNAL":
            continue
        if names is not None and not names(term.getMTerm().getName()):
            continue
        box = term.getBBox()
        places.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return places


def pin_edge(database, instance):
    box = instance.getBBox()
    xs = [x for x, _ in pin_centres(database, instance)]
    if not xs:
        return "none"
    if max(xs) - box.xMin() < box.getDX() / 4:
        return "W"
    if box.xMax() - min(xs) < box.getDX() / 4:
        return "E"
    return "both"


def group_macros(report, database, targets):
    banks_target = targets["banks"]
    banks = [macro for macro in database.macros if macro.getMaster().getName() == banks_target["master"]]
    banks.sort(key=lambda macro: macro.getBBox().xMin())
    problems = []
    if len(banks) != banks_target["count"]:
        problems.append(f"{len(banks)} instances of {banks_target['master']}")
    read = re.compile(re.escape(banks_target["read_pins"]) + r"(\[\d+\])?$")
    orientations = []
    for bank in banks:
        box = bank.getBBox()
        orientation = bank.getOrient()
        orientations.append(orientation)
        if orientation not in ("R0", "R180", "MX", "MY") or box.getDY() <= box.getDX():
            problems.append(f"{bank.getName()} is not upright ({orientation})")
        read_ys = [y for _, y in pin_centres(database, bank, lambda name: read.match(name))]
        other_ys = [y for _, y in pin_centres(database, bank, lambda name: not read.match(name))]
        if not read_ys or not other_ys:
            problems.append(f"{bank.getName()} has no {banks_target['read_pins']} pins")
        elif min(read_ys) <= max(other_ys) or min(read_ys) <= (box.yMin() + box.yMax()) / 2:
            problems.append(f"{bank.getName()} {orientation}: {banks_target['read_pins']} not at the north end")
    report.item(not problems, "bank orientation",
                f"{len(banks)} {banks_target['master']} {' '.join(orientations)}",
                f"{banks_target['count']} upright, {banks_target['read_pins']} at the north end", problems)

    problems = []
    channels = []
    if len(banks) == 4:
        for west, east in [(banks[0], banks[1]), (banks[2], banks[3])]:
            west_edge = pin_edge(database, west)
            east_edge = pin_edge(database, east)
            gap = database.um(east.getBBox().xMin() - west.getBBox().xMax())
            channels.append(f"{gap:.2f}")
            if west_edge != "E" or east_edge != "W" or gap <= 0:
                problems.append(f"{west.getName()} pins {west_edge}, {east.getName()} pins {east_edge}, "
                                f"channel {gap:.2f} um")
    else:
        problems.append("pairs need four banks")
    report.item(not problems, "bank pairs", f"pin edges facing across channels of {' and '.join(channels) or '-'} um",
                "two mirrored pairs, pin edges facing a shared channel", problems)

    fifo_target = targets["fifos"]
    fifos = [macro for macro in database.macros if macro.getMaster().getName() == fifo_target["master"]]
    core = database.block.getCoreArea()
    limit = fifo_target["south_share"] * core.dy()
    distances = [fifo.getBBox().yMin() - core.yMin() for fifo in fifos]
    problems = [f"{fifo.getName()} {database.um(distance):.2f} um from the south edge"
                for fifo, distance in zip(fifos, distances) if distance > limit]
    if len(fifos) != fifo_target["count"]:
        problems.append(f"{len(fifos)} instances of {fifo_target['master']}")
    farthest = database.um(max(distances)) if distances else float("nan")
    report.item(not problems, "fifo macros near the south edge",
                f"{len(fifos)} {fifo_target['master']}, farthest {farthest:.2f} um above the core's south edge",
                f"{fifo_target['count']}, within {database.um(limit):.1f} um", problems)

    others = [macro.getName() for macro in database.macros if macro not in banks and macro not in fifos]
    report.item(not others, "other macros", f"{len(others)}", "0", others)


def top_macros(report, database, targets):
    groups_target = targets["groups"]
    problems = []
    places = []
    for name in groups_target["names"]:
        instance = database.block.findInst(name)
        if instance is None:
            problems.append(f"no instance {name}")
            continue
        if instance.getMaster().getName() != groups_target["master"]:
            problems.append(f"{name} is a {instance.getMaster().getName()}")
        if instance.getOrient() != groups_target["orientation"]:
            problems.append(f"{name} is {instance.getOrient()}")
        box = instance.getBBox()
        places.append((box.xMin(), box.yMin()))
    pitches = [b[0] - a[0] for a, b in zip(places, places[1:])]
    if len({y for _, y in places}) > 1:
        problems.append("groups are not in one row: y " + " ".join(f"{database.um(y):.3f}" for _, y in places))
    if len(set(pitches)) > 1 or any(pitch <= 0 for pitch in pitches):
        problems.append("pitches " + " ".join(f"{database.um(pitch):.3f}" for pitch in pitches))
    figure = f"{len(places)} groups, pitch {' '.join(sorted({f'{database.um(p):.3f}' for p in pitches}))} um"
    report.item(not problems, "group placement", figure,
                f"{len(groups_target['names'])} {groups_target['orientation']} in one row at one pitch", problems)


def scan(report, database, targets, variables, chains_path, settings):
    own = targets["own_chains"]
    ports = [term.getName() for term in database.block.getBTerms() if term.getName().startswith("scan_in")]
    setting = [int(value) for value in variable(variables, "SCAN_CHAINS").split()]
    if not chains_path.is_file():
        raise Unreadable(f"no {chains_path}")
    with open(chains_path) as handle:
        record = json.load(handle)
    recorded = {entry["chain"]: entry for entry in record["chains"]}
    problems = []
    if len(ports) != targets["scan_ports"]:
        problems.append(f"{len(ports)} scan_in ports")
    if setting != own:
        problems.append(f"SCAN_CHAINS is {setting}")
    if sorted(recorded) != own:
        problems.append(f"{chains_path.name} has chains {sorted(recorded)}")
    if record.get("level") != targets["name"]:
        problems.append(f"{chains_path.name} is of level {record.get('level')}")
    partition_chains = targets.get("partition_chains", {})
    through = sum(len(chains) for chains in partition_chains.values())
    report.item(not problems, "scan chain count",
                f"{len(ports)} scan ports, own chains {setting}, {len(recorded)} recorded",
                f"{targets['scan_ports']} ports, own chains {own}"
                + (f", {through} through partitions" if through else ""), problems)

    flops = [cell for cell in database.cells if is_scan_flop(cell.getMaster())]
    limit = len(database.instances) + 2
    problems = []
    lengths = {}
    seen = {}
    complete = 0
    differing = []
    for chain in own:
        members, partitions, errors = trace(database, chain, limit)
        problems += errors
        complete += not errors
        if members is None:
            continue
        if partitions:
            problems.append(f"chain {chain} passes through {partitions}")
        lengths[chain] = len(members)
        for flop in members:
            seen[flop.getName()] = seen.get(flop.getName(), 0) + 1
        names = [flop.getName() for flop in members]
        if errors:
            differing.append(f"chain {chain} is not traced")
        elif chain not in recorded:
            differing.append(f"chain {chain} is not recorded")
        elif recorded[chain]["flops"] != names:
            same = sum(1 for a, b in zip(names, recorded[chain]["flops"]) if a == b)
            differing.append(f"chain {chain}: {same} of {len(names)} traced flops in their recorded place, "
                             f"{len(recorded[chain]['flops'])} recorded")

        # a chain never ends on the first stage of the reset synchronizer
        reset = targets.get("reset_synchronizer_input")
        if reset and members and source_port(members[-1].findITerm("D").getNet(), {}) == reset:
            problems.append(f"chain {chain} ends on {members[-1].getName()}, fed by {reset}")

    for partition, chains in partition_chains.items():
        for index, chain in enumerate(chains):
            members, partitions, errors = trace(database, chain, limit)
            problems += errors
            complete += not errors
            if not errors and partitions != [(partition, index)]:
                problems.append(f"chain {chain} passes {partitions}, not {partition} chain {index}")
            if members:
                problems.append(f"chain {chain} takes {len(members)} top flops")
    report.item(not problems, "scan chains connected",
                f"{complete} of {len(own) + through} chains traced from scan_in to scan_out over SI and QN",
                "every chain from scan_in[i] to scan_out[i]", problems)
    report.item(not differing, "scan chain record", f"{len(own) - len(differing)} of {len(own)} own chains as in "
                f"{chains_path}", "the database's chains, flop for flop", differing)

    twice = [name for name, count in seen.items() if count > 1]
    missing = [flop.getName() for flop in flops if flop.getName() not in seen]
    unscanned = [f"{cell.getName()} ({cell.getMaster().getName()})" for cell in database.cells
                 if cell.getMaster().isSequential() and not is_scan_flop(cell.getMaster())
                 and not is_clock_gate(cell.getMaster())]
    problems = [f"{name} on two chains" for name in twice] + [f"{name} on no chain" for name in missing]
    problems += [f"{name} is not a scan flop" for name in unscanned]
    report.item(not problems, "scan coverage",
                f"{len(seen)} of {len(flops)} scan flops on a chain, {len(twice)} on two, {len(unscanned)} unscanned",
                "every flop scanned and on exactly one chain", problems)

    enable = "scan_en"
    gates = [cell for cell in database.cells if is_clock_gate(cell.getMaster())]
    problems = []
    known = {}
    for cell in flops + gates:
        term = cell.findITerm("SE")
        if source_port(term.getNet() if term is not None else None, known) != enable:
            problems.append(f"{cell.getName()}/SE is not driven from {enable}")
    report.item(not problems, "scan enable",
                f"{len(flops)} scan flops and {len(gates)} clock gates, {len(problems)} not on {enable}",
                f"SE of every scan flop and clock gate on {enable}", problems)

    spread = max(lengths.values()) - min(lengths.values()) if lengths else None
    report.item(spread is not None and spread <= settings["balance_flops"], "scan chain balance",
                " ".join(f"chain {chain} {length}" for chain, length in lengths.items()),
                f"lengths within {settings['balance_flops']} flops")


def wire_layers(wire):
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            layers.add(decoder.getLayer().getName())
    return layers


# the kit's cell names end in the threshold flavour: _ASAP7_75t_SL, _L or _R
SLVT_LIMIT = 25.0


def slvt_share(report, database):
    flavours = {}
    for instance in database.cells:
        name = instance.getMaster().getName()
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match is None:
            if instance.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"):
                raise Unreadable(f"cell {name} has no threshold flavour in its name")
            continue
        flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    total = sum(flavours.values())
    if total == 0:
        raise Unreadable("no standard cells")
    share = 100 * flavours.get("SL", 0) / total
    report.item(share <= SLVT_LIMIT, "SLVT share", f"{share:.1f}% of {total} cells", f"at most {SLVT_LIMIT:g}%")


def routing_layers(report, database, level, variables):
    top_layer, supply_layer = limits(level)
    top = database.level(top_layer)
    supply = database.level(supply_layer)
    problems = []
    signal = layer_range(variable(variables, "ROUTING_LAYERS"))
    clock = layer_range(variable(variables, "CLOCK_LAYERS"))
    for name, (_, high) in [("ROUTING_LAYERS", signal), ("CLOCK_LAYERS", clock)]:
        if database.level(high) > top:
            problems.append(f"{name} reaches {high}")
    load = (FLOW / "load.tcl").read_text()
    if not re.search(r"set_routing_layers\s+-signal\s+\$::env\(ROUTING_LAYERS\)\s+-clock\s+\$::env\(CLOCK_LAYERS\)",
                     load):
        problems.append("flow/load.tcl does not pass ROUTING_LAYERS and CLOCK_LAYERS to set_routing_layers")
    report.item(not problems, "signal layers in the settings",
                f"signals {'-'.join(signal)}, clock {'-'.join(clock)}", f"up to {top_layer}", problems)

    script = ROOT / variable(variables, "PDN")
    stripes, pins = pdn_layers(script)
    ordered = sorted(stripes, key=database.level)
    problems = []
    if database.level(ordered[-1]) != supply:
        problems.append(f"highest supply stripe on {ordered[-1]}")
    if top < supply:
        mesh = [name for name in ordered if database.level(name) >= top]
        wanted = [layer.getName() for layer in database.block.getDataBase().getTech().getLayers()
                  if top <= layer.getRoutingLevel() <= supply]
        if mesh != wanted:
            problems.append(f"supply mesh on {' '.join(mesh)}, not {' '.join(wanted)}")
        figure = f"stripes {' '.join(ordered)}"
        target = f"supply on {top_layer} to {supply_layer}"
    else:
        if pins != {supply_layer}:
            problems.append(f"supply pins on {' '.join(sorted(pins)) or 'no layer'}")
        figure = f"stripes {' '.join(ordered)}, supply pins {' '.join(sorted(pins)) or 'none'}"
        target = f"supply up to {supply_layer}, pins on {supply_layer}"
    report.item(not problems, f"supply layers in {script.relative_to(ROOT)}", figure, target, problems)

    signal_pins = set()
    supply_pins = set()
    for term in database.block.getBTerms():
        layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        (supply_pins if term.getSigType() in ("POWER", "GROUND") else signal_pins).update(layers)
    supply_wires = set()
    signal_wires = set()
    for net in database.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                supply_wires.update(wire.getTechLayer().getName() for wire in swire.getWires() if not wire.isVia())
        elif net.getWire() is not None:
            signal_wires.update(wire_layers(net.getWire()))
    problems = []
    for name in signal_pins | signal_wires:
        if database.level(name) > top:
            problems.append(f"signal pin or wire on {name}")
    for name in supply_wires:
        if database.level(name) > supply:
            problems.append(f"supply wire on {name}")
    if not supply_wires:
        problems.append("no supply grid in the database")
    if top >= supply and supply_pins != {supply_layer}:
        problems.append(f"supply pins on {' '.join(sorted(supply_pins)) or 'no layer'}")

    def names(layers, empty):
        return " ".join(sorted(layers, key=database.level)) or empty

    figure = (f"signal pins {names(signal_pins, 'none')}, signal wires {names(signal_wires, 'none yet')}, "
              f"supply wires {names(supply_wires, 'none')}, supply pins {names(supply_pins, 'none')}")
    report.item(not problems, "layers in the database", figure,
                f"signals up to {top_layer}, supply up to {supply_layer}", problems)


def rectangles_gaps(rectangles):
    gaps = []
    names = list(rectangles)
    for index, a in enumerate(names):
        for b in names[index + 1:]:
            ax0, ay0, ax1, ay1 = rectangles[a]
            bx0, by0, bx1, by1 = rectangles[b]
            if min(ax1, bx1) > max(ax0, bx0):
                low, high = (rectangles[a], rectangles[b]) if ay0 < by0 else (rectangles[b], rectangles[a])
                region = (max(ax0, bx0), low[3], min(ax1, bx1), high[1])
            elif min(ay1, by1) > max(ay0, by0):
                low, high = (rectangles[a], rectangles[b]) if ax0 < bx0 else (rectangles[b], rectangles[a])
                region = (low[2], max(ay0, by0), high[0], min(ay1, by1))
            else:
                continue
            blocked = any(r[0] < region[2] and region[0] < r[2] and r[1] < region[3] and region[1] < r[3]
                          for name, r in rectangles.items() if name not in (a, b))
            if not blocked:
                width = region[3] - region[1] if min(ax1, bx1) > max(ax0, bx0) else region[2] - region[0]
                gaps.append((round(width, 3), a, b))
    return gaps


def channels(report, database, level, settings):
    plan = geometry()
    sources = {}
    rectangles = {}
    for name, (x, y, _) in plan.partition_places().items():
        width, height = plan.outline("rdx_splitter" if name == "u_splitter" else "rdx_group")
        rectangles[name] = (x, y, x + width, y + height)
    die = plan.outline("fritzlar_rdx")
    sources["flow/geometry.py"] = (rectangles, die)
    if level == "fritzlar_rdx":
        rectangles = {}
        for macro in database.macros:
            box = macro.getBBox()
            rectangles[macro.getName()] = tuple(database.um(value) for value in corners(box))
        area = database.block.getDieArea()
        sources["the database"] = (rectangles, (database.um(area.dx()), database.um(area.dy())))

    limit = settings["channels"]["width_um"]
    ratio = settings["aspect"]["ratio"]
    tolerance = settings["aspect"]["tolerance"]
    for source, (rectangles, (width, height)) in sources.items():
        gaps = rectangles_gaps(rectangles)
        if not gaps:
            report.item(False, f"channels in {source}", "no partitions face each other", f"at most {limit:g} um")
        else:
            widest = max(gaps)
            wide = [f"{a} to {b} {gap:.3f} um" for gap, a, b in gaps if gap > limit]
            report.item(not wide, f"channels in {source}",
                        f"widest {widest[0]:.3f} um ({widest[1]} to {widest[2]}) of {len(gaps)}",
                        f"at most {limit:g} um", wide)
        aspect = width / height
        report.item(abs(aspect - ratio) <= tolerance, f"top aspect in {source}",
                    f"{width:.3f} x {height:.3f} um, {aspect:.3f} to 1", f"{ratio:g} +- {tolerance:g}")


def main():
    options = arguments()
    try:
        import odb  # noqa: F401
    except ImportError:
        return run_in_openroad(options)

    report = Report()
    database_path = Path(options.database)
    level = options.level or database_path.resolve().parent.name
    try:
        with open(TARGETS, "rb") as handle:
            settings = tomllib.load(handle)
        if level not in LEVELS or level not in settings:
            raise Unreadable(f"unknown level '{level}', give --level {' or '.join(LEVELS)}")
        if not database_path.is_file():
            raise Unreadable(f"no database {database_path}")
        targets = dict(settings[level], name=level)
        variables = make_variables(level)
        database = Database(database_path)
    except (Unreadable, OSError, tomllib.TOMLDecodeError, RuntimeError) as error:
        report.cannot_run("check", error)
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    chains_path = Path(options.chains) if options.chains else database_path.parent / "scan_chains.json"
    floorplan_path = Path(options.floorplan) if options.floorplan else database_path.parent / "2_floorplan.odb"
    print(f"floorplan check of {level}: {database_path}")

    steps = []
    if "utilization" in targets:
        steps.append(("starting utilization",
                      lambda: utilization(report, database, targets, database_path, floorplan_path)))
    steps.append(("macro keep-outs", lambda: keepouts(report, database)))
    steps.append(("pin sides", lambda: pin_sides(report, database, targets)))
    if level == "rdx_group":
        steps.append(("macros", lambda: group_macros(report, database, targets)))
    elif level == "fritzlar_rdx":
        steps.append(("group placement", lambda: top_macros(report, database, targets)))
    else:
        steps.append(("macros", lambda: report.item(len(database.macros) == targets["macros"], "macros",
                                                    str(len(database.macros)), str(targets["macros"]))))
    if "port_registers" in targets:
        steps.append(("port registers", lambda: port_registers(report, database, targets)))
    steps.append(("scan", lambda: scan(report, database, targets, variables, chains_path, settings["scan"])))
    steps.append(("SLVT share", lambda: slvt_share(report, database)))
    steps.append(("routing layers", lambda: routing_layers(report, database, level, variables)))
    steps.append(("channels", lambda: channels(report, database, level, settings)))
    for name, step in steps:
        try:
            step()
        except Exception as error:
            report.cannot_run(name, f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
