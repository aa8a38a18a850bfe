import re

# common multiple of the M4 to M7 track pitches, so that a partition's pins stay on the top's tracks
GRID = 0.192
ROW = 0.27

BANK = (16.72, 84.0)
FIFO = (8.36, 28.0)

CORE_MARGIN = 1.08
BANK_CHANNEL = 14.0
FIFO_CHANNEL = 4.0
FIFO_SOUTH = 8.64
EGRESS_STRIP = 6.48
PIN_INSET = 2.0


def snap(value, grid=GRID):
    return round(round(value / grid) * grid, 3)


def snap_up(value, grid=GRID):
    steps = int(value / grid + 0.999999)
    return round(steps * grid, 3)


# outlines, set from the first synthesis of each level
#
# utilization counts cells, taps and macros over the core. cell areas are the synthesized ones with every flop
# as its scan twin (SDFHx1 is 0.073 um2 larger than DFFHQNx1).

SCAN_GROWTH = 0.3645 - 0.2916

GROUP_CELLS = 2873.0 + 4833 * SCAN_GROWTH
GROUP_MACROS = 4 * BANK[0] * BANK[1] + 4 * FIFO[0] * FIFO[1]
GROUP_TAPS = 75.0
GROUP_UTILIZATION = 0.52
GROUP_WIDTH = snap_up(2 * CORE_MARGIN + 4 * BANK[0] + 2 * BANK_CHANNEL)
GROUP_HEIGHT = snap_up((GROUP_CELLS + GROUP_MACROS + GROUP_TAPS) / GROUP_UTILIZATION / (GROUP_WIDTH - 2 * CORE_MARGIN)
                       + 2 * CORE_MARGIN)

# the splitter's from its synthesis with a distribution register under each group, which added about 1,950 flops
SPLITTER_CELLS = 7019.0 + 13660 * SCAN_GROWTH
SPLITTER_TAPS = 40.0
SPLITTER_UTILIZATION = 0.50
SPLITTER_WIDTH_TARGET = 427.008
SPLITTER_HEIGHT = snap_up((SPLITTER_CELLS + SPLITTER_TAPS) / SPLITTER_UTILIZATION
                          / (SPLITTER_WIDTH_TARGET - 2 * CORE_MARGIN) + 2 * CORE_MARGIN)

# the west margin holds the input buffers of the 520 west pins beside them, and the clock, reset and scan nets on their
# way north. the taps' halo of 2 um takes the inner part.
DIE_WEST_MARGIN = snap(8.0)
DIE_EAST_MARGIN = snap(4.0)
DIE_SOUTH_MARGIN = snap(4.8)
CHANNEL = snap(12.0)
GROUP_GAP = snap(1.92)
DIE_WIDTH = snap(439.1)

# the merge band lies on the groups' north edges. it is sized by the chain that crosses it from slice to slice (valid,
# kind, partition, lane valids and data), which may take about two thirds of the M4 and M6 tracks, since M2 serves
# the cells and the wiring inside each slice. the slices' cells (about 2,900 um2 over 395 um of band) need less.
CHAIN_BITS = 527
CHAIN_TRACK_SHARE = 0.65
MERGE_HEIGHT = snap_up(CHAIN_BITS / CHAIN_TRACK_SHARE / (1 / 0.048 + 1 / 0.064) + CORE_MARGIN)

GROUP_PITCH = GROUP_WIDTH + GROUP_GAP
SPLITTER_X = DIE_WEST_MARGIN
SPLITTER_Y = DIE_SOUTH_MARGIN
SPLITTER_WIDTH = round(DIE_WIDTH - DIE_WEST_MARGIN - DIE_EAST_MARGIN, 3)
assert SPLITTER_WIDTH == SPLITTER_WIDTH_TARGET
GROUP_X = DIE_WEST_MARGIN
GROUP_Y = round(SPLITTER_Y + SPLITTER_HEIGHT + CHANNEL, 3)
MERGE_Y = round(GROUP_Y + GROUP_HEIGHT, 3)
DIE_HEIGHT = round(MERGE_Y + MERGE_HEIGHT, 3)

TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
PIN_SIZE = {"M4": (0.048, 0.024), "M5": (0.024, 0.048), "M6": (0.064, 0.032), "M7": (0.032, 0.064)}


# a flipped macro puts its pins at height - offset, so its origin is moved onto the M4 tracks by that
def macro_y(y, height, pin_centre, flipped):
    offset, pitch = TRACKS["M4"]
    centre = y + height - pin_centre if flipped else y + pin_centre
    below = offset + int((centre - offset) / pitch) * pitch
    return round(y + below - centre, 3)


def group_origin(index):
    return (round(GROUP_X + index * GROUP_PITCH, 3), GROUP_Y)


def outline(level):
    if level == "rdx_group":
        return (GROUP_WIDTH, GROUP_HEIGHT)
    if level == "rdx_splitter":
        return (SPLITTER_WIDTH, SPLITTER_HEIGHT)
    return (DIE_WIDTH, DIE_HEIGHT)


def core(level):
    width, height = outline(level)
    return (CORE_MARGIN, CORE_MARGIN, round(width - CORE_MARGIN, 3), round(height - CORE_MARGIN, 3))


def on_track(layer, value):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def spread(names, start, end, layer):
    if len(names) == 1:
        return {names[0]: on_track(layer, (start + end) / 2)}
    step = (end - start) / (len(names) - 1)
    places = {}
    for index, name in enumerate(names):
        places[name] = on_track(layer, start + index * step)
    if len(set(places.values())) != len(names):
        raise ValueError(f"{len(names)} pins do not fit on {layer} between {start} and {end}")
    return places


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_bits(names, bus):
    pattern = re.compile(re.escape(bus) + r"(\[(\d+)\])?$")
    bits = [(int(match.group(2) or 0), name) for name in names if (match := pattern.match(name))]
    return [name for _, name in sorted(bits)]


# group: banks and fifos
#
# the banks stand upright along the north edge in two mirrored pairs. R180 and MX both put the read data at the
# north end, R180 with the pin edge east and MX with it west, so each pair faces its shared channel. a strip of rows
# above them holds the egress register, and gives the line bus the M2 and M4 tracks that the banks block, since its
# pins run along the whole north edge.

def bank_places():
    west = CORE_MARGIN
    east = round(GROUP_WIDTH - CORE_MARGIN - BANK[0], 3)
    top = round(GROUP_HEIGHT - CORE_MARGIN - EGRESS_STRIP - BANK[1], 3)
    channel = round((GROUP_WIDTH - 2 * CORE_MARGIN - 4 * BANK[0]) / 2, 3)
    middle = snap(west + BANK[0] + channel, 0.054)
    xs = [west, middle, round(middle + BANK[0], 3), east]
    orients = ["R180", "MX", "R180", "MX"]
    return [(x, top, orient) for x, orient in zip(xs, orients)]


def bank_channels():
    places = bank_places()
    return [(round(places[0][0] + BANK[0], 3), places[1][0]), (round(places[2][0] + BANK[0], 3), places[3][0])]


# fifos in two mirrored pairs under the bank channels, write pins toward the ingress register in the south and read
# data toward the banks in the north
def fifo_places():
    places = []
    for west, east in bank_channels():
        centre = (west + east) / 2
        x_west = centre - FIFO_CHANNEL / 2 - FIFO[0]
        x_east = centre + FIFO_CHANNEL / 2
        places.append((snap(x_west, 0.054), FIFO_SOUTH, "R180"))
        places.append((snap(x_east, 0.054), FIFO_SOUTH, "MX"))
    return places


# group pins
#
# ingress data bits sit under the fifo that holds them (64 bits each), with the control bits between the pairs. the
# places depend on the ingress bits alone, and the link pins of the splitter use the same function, so every link
# crosses its channel straight. clock, reset and scan take the midpoints between the middle ingress pins.

SERVICE = ["scan_in", "scan_out", "scan_en", "rst_n", "clk"]


def group_south_pins(names):
    data = bus_bits(names, "ingress_data")
    control = []
    for bus in ["ingress_valid", "ingress_kind", "ingress_slot_valid", "ingress_fine", "ingress_credit"]:
        control += bus_bits(names, bus)
    half = len(data) // 2
    order = data[:half] + control + data[half:]
    xs = spread(order, PIN_INSET, GROUP_WIDTH - PIN_INSET, "M5")
    places = {name: ("S", "M5", x) for name, x in xs.items()}
    service = []
    for bus in SERVICE:
        service += bus_bits(names, bus)
    first = half + len(control) // 2 - len(service) // 2
    for index, name in enumerate(service):
        left = xs[order[first + index]]
        right = xs[order[first + index + 1]]
        places[name] = ("S", "M5", on_track("M5", (left + right) / 2))
    if len(set(place[2] for place in places.values())) != len(places):
        raise ValueError("south pins of the group share a track")
    return places


def group_north_pins(names):
    data = bus_bits(names, "egress_data")
    control = []
    for bus in ["egress_valid", "egress_kind", "egress_lane_valid", "egress_fine", "egress_credit"]:
        control += bus_bits(names, bus)
    half = len(data) // 2
    order = data[:half] + control + data[half:]
    return {name: ("N", "M5", x) for name, x in spread(order, PIN_INSET, GROUP_WIDTH - PIN_INSET, "M5").items()}


def group_pins(names):
    places = group_south_pins(names)
    places.update(group_north_pins(names))
    return places


# splitter link registers
#
# each group's link registers stand in a strip of rows along the north edge, under that group's ingress pins. placed
# freely they follow their queue, up to 150 um from their pins, and the link outputs have only 320 ps after their
# budget of 650 ps.

LINK_ROWS = 10
SITE_WIDTH = 0.054


def link_strips():
    rows = int((SPLITTER_HEIGHT - 2 * CORE_MARGIN) / ROW + 1e-6)
    top = round(CORE_MARGIN + rows * ROW, 3)
    bottom = round(top - LINK_ROWS * ROW, 3)
    right = round(SPLITTER_WIDTH - CORE_MARGIN, 3)
    strips = []
    for index in range(4):
        west = max(group_origin(index)[0] - SPLITTER_X, CORE_MARGIN)
        east = min(group_origin(index)[0] - SPLITTER_X + GROUP_WIDTH, right)
        west = round(CORE_MARGIN + int((west - CORE_MARGIN) / SITE_WIDTH + 1e-6) * SITE_WIDTH, 3)
        east = round(CORE_MARGIN + int((east - CORE_MARGIN) / SITE_WIDTH + 1e-6) * SITE_WIDTH, 3)
        strips.append((west, bottom, east, top))
    return strips


# splitter pins

def west_order(names, prefix):
    order = []
    for bus in ["valid", "config", "lane_valid", "credit", "ready"]:
        order += bus_bits(names, prefix + bus)
    return order[:4] + bus_bits(names, prefix + "data") + order[4:]


# the west edge of the band carries about 520 pins. they alternate between M4 and M6 in the ratio of their track
# counts, so neither layer takes a pin on every track.
def west_pins(names, prefix, height, y0=0.0):
    order = west_order(names, prefix)
    low = y0 + PIN_INSET
    high = y0 + height - PIN_INSET
    share = (1 / TRACKS["M4"][1]) / (1 / TRACKS["M4"][1] + 1 / TRACKS["M6"][1])
    places = {}
    count = {"M4": 0, "M6": 0}
    for index, name in enumerate(order):
        layer = "M4" if count["M4"] <= share * (index + 1) - 0.5 else "M6"
        count[layer] += 1
        places[name] = layer
    result = {}
    for layer in ["M4", "M6"]:
        group = [name for name in order if places[name] == layer]
        for name, y in spread(group, low, high, layer).items():
            result[name] = ("W", layer, y)
    return result


def splitter_pins(names):
    places = west_pins(names, "west_", SPLITTER_HEIGHT)
    for index in range(4):
        prefix = f"link{index}_"
        links = [name for name in names if name.startswith(prefix)]
        renamed = {name.replace(prefix, "ingress_", 1): name for name in links}
        shift = group_origin(index)[0] - SPLITTER_X
        for ingress, (edge, layer, x) in group_south_pins(list(renamed)).items():
            places[renamed[ingress]] = ("N", layer, round(x + shift, 3))
    service = []
    for bus in SERVICE:
        service += bus_bits(names, bus)
    for name, x in spread(service, 10.0, 20.0, "M5").items():
        places[name] = ("S", "M5", x)
    return places


# top pins: west pins face the splitter's west pins, and east pins run along the east edge beside the groups and the
# merge band. clock, reset, scan enable and the chains of the splitter and the top logic enter at the south end of the
# west margin. their nets reach the splitter's service pins at its west end, and the groups and the top logic up the
# margin and along the channel, where their repeaters find rows all the way. the chains that end furthest north sit
# furthest west.
#
# each group's own chains enter under that group and cross the splitter band on M7. from the west margin their nets
# ran up to 400 um along the channel, and scan_in[8] missed setup into u_group3 by 157 ps after the tree.

SOUTH_PINS = (1.5, DIE_WEST_MARGIN - 1.5)
GROUP_SCAN_SPAN = 3.0


# the west pins are the splitter's own places moved by its origin. placed afresh on the die's tracks, the last pin
# rounded to the next track.
def top_pins(names):
    places = {name: (edge, layer, round(y + SPLITTER_Y, 3))
              for name, (edge, layer, y) in west_pins(names, "west_", SPLITTER_HEIGHT).items()}
    east = []
    for bus in ["east_valid", "east_kind", "east_partition", "east_lane_valid", "east_credit", "east_ready"]:
        east += bus_bits(names, bus)
    east = east[:-2] + bus_bits(names, "east_data") + east[-2:]
    for name, y in spread(east, GROUP_Y, DIE_HEIGHT - PIN_INSET, "M4").items():
        places[name] = ("E", "M4", y)
    scan_in = bus_bits(names, "scan_in")
    scan_out = bus_bits(names, "scan_out")
    north = [name for chain in reversed(range(10, len(scan_in))) for name in (scan_in[chain], scan_out[chain])]
    splitter = [name for chain in (1, 0) for name in (scan_in[chain], scan_out[chain])]
    service = bus_bits(names, "scan_en") + bus_bits(names, "rst_n") + bus_bits(names, "clk")
    order = north + service + splitter
    for name, x in spread(order, *SOUTH_PINS, "M5").items():
        places[name] = ("S", "M5", x)
    for index in range(4):
        chains = (2 * index + 2, 2 * index + 3)
        group = [name for chain in chains for name in (scan_in[chain], scan_out[chain])]
        middle = group_origin(index)[0] + GROUP_WIDTH / 2
        for name, x in spread(group, middle - GROUP_SCAN_SPAN / 2, middle + GROUP_SCAN_SPAN / 2, "M5").items():
            places[name] = ("S", "M5", x)
    return places


# power bumps: an array at the 40 um pitch over the die, VDD and VSS alternating along both axes, with VDD at the
# south-west corner. a pad is taken as half the pitch across.

BUMP_PITCH = 40.0
BUMP_PAD = 20.0


def bumps():
    places = []
    row = 0
    y = BUMP_PITCH / 2
    while y + BUMP_PAD / 2 <= DIE_HEIGHT:
        column = 0
        x = BUMP_PITCH / 2
        while x + BUMP_PAD / 2 <= DIE_WIDTH:
            places.append(("VDD" if (row + column) % 2 == 0 else "VSS", x, y))
            column += 1
            x += BUMP_PITCH
        row += 1
        y += BUMP_PITCH
    return places


def pins(level, names):
    if level == "rdx_group":
        return group_pins(names)
    if level == "rdx_splitter":
        return splitter_pins(names)
    return top_pins(names)


def partition_places():
    places = {"u_splitter": (SPLITTER_X, SPLITTER_Y, "R0")}
    for index in range(4):
        x, y = group_origin(index)
        places[f"u_group{index}"] = (x, y, "R0")
    return places


if __name__ == "__main__":
    for level in ["rdx_group", "rdx_splitter", "fritzlar_rdx"]:
        print(level, outline(level))
    print("banks", bank_places())
    print("fifos", fifo_places())
    print("partitions", partition_places())
