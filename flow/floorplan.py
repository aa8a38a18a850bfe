import importlib
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import geometry
import scan

environment = os.environ
level = environment["LEVEL"]
out = environment["OUT"]

tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::flow_message")
    if status != "0":
        raise RuntimeError(f"{command}: {design.evalTclString('set ::flow_message')}")
    return design.evalTclString("set ::flow_message")


tcl(f"source {environment['FLOW_DIR']}/load.tcl")
tcl("read_physical")
tcl("read_timing")
tcl(f"read_verilog {out}/1_synth.v")
tcl(f"link_design {level}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


# scan flops in place of plain ones, before the grid sees their pins

swapped = scan.replace(block, environment["SCAN_ENABLE"])
print(f"scan: {swapped} flops replaced")

# outline

width, height = geometry.outline(level)
core = geometry.core(level)
tcl(f"initialize_floorplan -die_area {{0 0 {width} {height}}} -core_area {{{' '.join(map(str, core))}}} "
    f"-site {environment['SITE']}")
tcl(f"source {environment['PLATFORM']}/openRoad/make_tracks.tcl")

# macros, found by their masters


def pin_centre(master):
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                return (box.yMin() + box.yMax()) / 2 / dbu
    raise RuntimeError(f"{master.getName()} has no signal pin")


def place(instance, x, y, orient):
    master = instance.getMaster()
    flipped = orient in ("MX", "R180")
    if master.getName() in ("fakeram_256x128", "fakeregfile_64x64"):
        y = geometry.macro_y(y, master.getHeight() / dbu, pin_centre(master), flipped)
    instance.setOrient(orient)
    instance.setLocation(to_dbu(x), to_dbu(y))
    instance.setPlacementStatus("FIRM")
    box = instance.getBBox()
    print(f"macro {instance.getName()} {master.getName()} {orient} at "
          f"({box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}) to ({box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f})")


macros = [instance for instance in block.getInsts() if instance.getMaster().isBlock()]
if level == "rdx_group":
    plan = {"fakeram_256x128": geometry.bank_places(), "fakeregfile_64x64": geometry.fifo_places()}
    for master, places in plan.items():
        found = sorted((i for i in macros if i.getMaster().getName() == master),
                       key=lambda i: geometry.natural_key(i.getName()))
        if len(found) != len(places):
            sys.exit(f"floorplan: {len(found)} instances of {master}, the plan has {len(places)}")
        for instance, (x, y, orient) in zip(found, places):
            place(instance, x, y, orient)
elif level == "fritzlar_rdx":
    for name, (x, y, orient) in geometry.partition_places().items():
        instance = block.findInst(name)
        if instance is None or not instance.getMaster().isBlock():
            sys.exit(f"floorplan: no hardened partition {name}")
        place(instance, x, y, orient)
unplaced = [i.getName() for i in macros if i.getPlacementStatus() not in ("FIRM", "LOCKED")]
if unplaced:
    sys.exit(f"floorplan: macros without a place: {' '.join(unplaced)}")

# pins, by port name

terms = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
places = geometry.pins(level, list(terms))
missing = sorted(set(terms) - set(places), key=geometry.natural_key)
if missing:
    sys.exit(f"floorplan: no pin place for {' '.join(missing)}")
length = 0.144
for name, (edge, layer_name, position) in places.items():
    layer = tech.getDB().getTech().findLayer(layer_name)
    across = geometry.PIN_SIZE[layer_name][0 if edge in "NS" else 1]
    if edge == "S":
        box = (position - across / 2, 0, position + across / 2, length)
    elif edge == "N":
        box = (position - across / 2, height - length, position + across / 2, height)
    elif edge == "W":
        box = (0, position - across / 2, length, position + across / 2)
    else:
        box = (width - length, position - across / 2, width, position + across / 2)
    pin = odb.dbBPin_create(terms[name])
    odb.dbBox_create(pin, layer, *[to_dbu(value) for value in box])
    pin.setPlacementStatus("FIRM")
print(f"pins: {len(places)} placed")

# links cross their channel straight, and the west port its margin


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


if level == "fritzlar_rdx":
    splitter = block.findInst("u_splitter")
    skewed = []
    for index in range(4):
        group = block.findInst(f"u_group{index}")
        for term in group.getITerms():
            name = term.getMTerm().getName()
            if name.startswith("ingress_"):
                link = splitter.findITerm(name.replace("ingress_", f"link{index}_", 1))
                if link is None or centre(link.getBBox())[0] != centre(term.getBBox())[0]:
                    skewed.append(f"u_group{index}/{name}")
    for name, term in terms.items():
        if name.startswith("west_"):
            inner = splitter.findITerm(name)
            if inner is None or centre(inner.getBBox())[1] != centre(term.getBBox())[1]:
                skewed.append(name)
    if skewed:
        sys.exit(f"floorplan: {len(skewed)} pins off their partner, such as {' '.join(skewed[:5])}")
    print("pins: links and west port aligned")

# taps, then the grid

tcl(f"tapcell -distance 25 -tapcell_master {environment['TAP_CELL']} -endcap_master {environment['TAP_CELL']} "
    f"-halo_width_x 2 -halo_width_y 2")
tcl(f"source {environment['PDN_SCRIPT']}")

# a level's own placement regions and placed cells, clear of the taps
if environment.get("FLOORPLAN_HOOK"):
    hook = importlib.import_module(os.path.splitext(os.path.basename(environment["FLOORPLAN_HOOK"]))[0])
    hook.apply(block, to_dbu)

design.writeDb(f"{out}/2_floorplan.odb")

tcl("read_constraints")
tcl("source $::env(FLOW_DIR)/report.tcl")
tcl("report_stage floorplan")
