import json
import os
import re
import sys

import odb

PLAIN = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
SCAN = re.compile(r"SDFHx(\d)_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"ICGx.*_ASAP7_75t_")
BIN = 5.0


def port_net(block, name):
    term = block.findBTerm(name)
    if term is None:
        raise RuntimeError(f"scan: no port {name}")
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        term.connect(net)
    return net


# SDFH has the same D, CLK and QN as DFFHQN and adds SE and SI, so the swap keeps the function with SE low
def replace(block, enable_name):
    database = block.getDataBase()
    enable = port_net(block, enable_name)
    count = 0
    for instance in list(block.getInsts()):
        match = PLAIN.match(instance.getMaster().getName())
        if not match:
            continue
        master = database.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        nets = {term.getMTerm().getName(): term.getNet() for term in instance.getITerms()}
        name = instance.getName()
        odb.dbInst_destroy(instance)
        flop = odb.dbInst_create(block, master, name)
        for pin in ("D", "CLK", "QN"):
            if nets.get(pin) is not None:
                flop.findITerm(pin).connect(nets[pin])
        flop.findITerm("SE").connect(enable)
        count += 1

    for instance in block.getInsts():
        if CLOCK_GATE.match(instance.getMaster().getName()):
            net = instance.findITerm("SE").getNet()
            if net is None or net.getName() != enable.getName():
                raise RuntimeError(f"scan: clock gate {instance.getName()} has no {enable_name} on SE")
    return count


def centre(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_place(block, name):
    term = block.findBTerm(name)
    box = term.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# out along one half of the region and back along the other, in bins along the long side, so that both ends of the
# chain stay near its pins.
def order(flops, start, dbu):
    places = {flop.getName(): centre(flop) for flop in flops}
    xs = [x for x, _ in places.values()]
    ys = [y for _, y in places.values()]
    long_axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    across = 1 - long_axis
    middle = sorted(p[across] for p in places.values())[len(places) // 2]
    lanes = [[], []]
    for flop in flops:
        place = places[flop.getName()]
        lanes[0 if place[across] < middle else 1].append(flop)
    if abs(start[across] - min(p[across] for p in places.values())) > abs(start[across] - max(p[across] for p in places.values())):
        lanes.reverse()

    def walk(lane, outward):
        bins = {}
        for flop in lane:
            distance = abs(places[flop.getName()][long_axis] - start[long_axis])
            bins.setdefault(int(distance / (BIN * dbu)), []).append(flop)
        keys = sorted(bins, reverse=not outward)
        result = []
        for index, key in enumerate(keys):
            result += sorted(bins[key], key=lambda f: places[f.getName()][across], reverse=index % 2 == 1)
        return result

    return walk(lanes[0], True) + walk(lanes[1], False)


# a level whose gated registers stand interleaved (SCAN_ORDER=clock) walks its chains a clock net at a time, the
# nets in order of distance from the start, each out and back. a chain stitched by place alone hops between clock
# gates at every step, and each hop is a hold path across their skew.
def order_by_clock(flops, start, dbu):
    domains = {}
    for flop in flops:
        net = flop.findITerm("CLK").getNet()
        domains.setdefault(net.getName() if net is not None else "", []).append(flop)
    result = []
    here = start
    while domains:
        def distance(members):
            x = sum(centre(flop)[0] for flop in members) / len(members)
            y = sum(centre(flop)[1] for flop in members) / len(members)
            return abs(x - here[0]) + abs(y - here[1])
        name = min(domains, key=lambda key: distance(domains[key]))
        members = domains.pop(name)

        # each net is entered at the end of its long side nearest the chain, since the walk runs out from its start
        xs = [centre(flop)[0] for flop in members]
        ys = [centre(flop)[1] for flop in members]
        if max(xs) - min(xs) >= max(ys) - min(ys):
            entry = (min(xs) if abs(here[0] - min(xs)) <= abs(here[0] - max(xs)) else max(xs), here[1])
        else:
            entry = (here[0], min(ys) if abs(here[1] - min(ys)) <= abs(here[1] - max(ys)) else max(ys))
        path = order(members, entry, dbu)
        result += path
        here = centre(path[-1])
    return result


# through port buffers
def from_net(net, source):
    for _ in range(4):
        if net is None:
            return False
        if net.getId() == source.getId():
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def stitch(block, chains, reset_name):
    dbu = block.getDbUnitsPerMicron()
    flops = [i for i in block.getInsts() if SCAN.match(i.getMaster().getName())]
    if len(flops) < len(chains):
        raise RuntimeError(f"scan: {len(flops)} scan flops for {len(chains)} chains")
    flops.sort(key=lambda f: centre(f)[0])
    size = (len(flops) + len(chains) - 1) // len(chains)
    reset = block.findBTerm(reset_name)
    reset_net = reset.getNet() if reset is not None else None

    paths = []
    for index, chain in enumerate(chains):
        members = flops[index * size:(index + 1) * size]
        if os.environ.get("SCAN_ORDER") == "clock":
            paths.append(order_by_clock(members, pin_place(block, f"scan_in[{chain}]"), dbu))
        else:
            paths.append(order(members, pin_place(block, f"scan_in[{chain}]"), dbu))

    # the chain ends on the flop nearest its scan_out pin, so that the port path is short in func too. it never
    # ends on the first stage of the reset synchronizer. a level whose chains all enter at one end of a long band
    # (SCAN_END=nearest) lets a chain end on a flop of another chain's slice: ended within its own slice, the top's
    # second chain ended 481 um from its scan_out pin and missed setup there by 66.9 ps at placement (run
    # route-fritzlar_rdx-trunk). the hop into that flop is a flop-to-flop path.
    ends = set()
    for index, chain in enumerate(chains):
        end = pin_place(block, f"scan_out[{chain}]")
        pool = paths if os.environ.get("SCAN_END") == "nearest" else [paths[index]]
        candidates = [f for path in pool for f in path if f.getName() not in ends
                      and (reset_net is None or not from_net(f.findITerm("D").getNet(), reset_net))]
        last = min(candidates, key=lambda f: abs(centre(f)[0] - end[0]) + abs(centre(f)[1] - end[1]))
        for path in pool:
            if last in path:
                path.remove(last)
        paths[index].append(last)
        ends.add(last.getName())

    result = []
    for index, chain in enumerate(chains):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        path = paths[index]

        previous = port_net(block, scan_in)
        for flop in path:
            flop.findITerm("SI").connect(previous)
            output = flop.findITerm("QN")
            if output.getNet() is None:
                net = odb.dbNet_create(block, f"scan_chain{chain}_{flop.getName()}")
                output.connect(net)
            previous = output.getNet()

        term = block.findBTerm(scan_out)
        old = term.getNet()
        term.disconnect()
        term.connect(previous)
        if old is not None and old.getBTermCount() == 0:
            loads = [t for t in old.getITerms() if not t.isOutputSignal()]
            if not loads:
                for driver in list(old.getITerms()):
                    odb.dbInst_destroy(driver.getInst())
                odb.dbNet_destroy(old)

        result.append({"chain": chain, "scan_in": scan_in, "scan_out": scan_out, "length": len(path),
                       "inversions": len(path), "flops": [flop.getName() for flop in path]})
    return result


if __name__ == "__main__":
    from openroad import Design, Tech

    environment = os.environ
    out = environment["OUT"]
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"source {environment['FLOW_DIR']}/load.tcl")
    design.readDb(f"{out}/3_1_global_place.odb")
    block = design.getBlock()
    chains = [int(chain) for chain in environment["SCAN_CHAINS"].split()]
    found = stitch(block, chains, "rst_n")
    design.writeDb(f"{out}/3_2_scan.odb")
    with open(f"{out}/scan_chains.json", "w") as handle:
        json.dump({"level": environment["LEVEL"], "chains": found}, handle, indent=1)
    for chain in found:
        print(f"scan chain {chain['chain']}: {chain['length']} flops, {chain['scan_in']} to {chain['scan_out']}")
