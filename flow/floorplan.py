#!/usr/bin/env python3
import bisect
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import (bit_of, expand_patterns, fmt, orient_box, orient_facing, overlaps, pin_side,
                    read_json, read_settings, snap_down, snap_near, snap_up, tcl_name)


class FloorplanError(Exception):
    pass


# DIE SIZE
def size_slice(facts, settings):
    macro_area = sum(m["width"] * m["height"] for m in facts["macros"])
    used = facts["cell_area"] + facts["scan_area"] + macro_area
    core_area = used / settings["utilization"]
    width = math.sqrt(core_area / settings["aspect_ratio"])
    width = snap_near(width, settings["core_x_step"])
    height = snap_near(core_area / width, settings["core_y_step"])
    lines = [
        f"# cells {fmt(facts['cell_area'])} um2, scan {fmt(facts['scan_area'])} um2, macros {fmt(macro_area)} um2",
        f"# utilization {fmt(100 * used / (width * height))} % of {fmt(width)} x {fmt(height)} um",
        f"initialize_floorplan -die_area {{0 0 {fmt(width)} {fmt(height)}}} "
        f"-core_area {{0 0 {fmt(width)} {fmt(height)}}} -site {facts['site']['name']}",
    ]
    return lines


def top_channels(settings):
    """Channel widths on the placement grid, each at most its setting."""
    x_step = settings["core_x_step"]
    y_step = settings["core_y_step"]
    return {
        "head": snap_down(settings["head_channel"], x_step),
        "column": snap_down(settings["column_channel"], x_step),
        "east": snap_down(settings["east_channel"], x_step),
        "outer": snap_down(settings["outer_channel"], y_step),
        "spine": snap_down(settings["spine_channel"], y_step),
    }


def size_top(facts, settings):
    blocks = [m for m in facts["macros"] if m["master"] == settings["block_master"]]
    columns = settings["slice_columns"]
    if len(blocks) != columns * 2:
        raise FloorplanError(f"expected {columns * 2} blocks of {settings['block_master']}, found {len(blocks)}")
    block_width = blocks[0]["width"]
    block_height = blocks[0]["height"]
    channels = top_channels(settings)
    width = channels["head"] + columns * block_width + (columns - 1) * channels["column"] + channels["east"]
    height = 2 * channels["outer"] + 2 * block_height + channels["spine"]
    return [
        f"# {columns} x 2 blocks of {fmt(block_width)} x {fmt(block_height)} um, channels "
        + ", ".join(f"{name} {fmt(value)}" for name, value in channels.items()),
        f"initialize_floorplan -die_area {{0 0 {fmt(width)} {fmt(height)}}} "
        f"-core_area {{0 0 {fmt(width)} {fmt(height)}}} -site {facts['site']['name']}",
    ]


# GRID
class Grid:
    def __init__(self, facts, settings):
        self.core = facts["core"]
        self.die = facts["die"]
        self.site_width = facts["site"]["width"]
        self.row_height = facts["site"]["height"]
        self.tracks = facts["tracks"]
        self.settings = settings

    def track(self, layer, axis):
        entry = self.tracks[layer][axis]
        return entry[0], entry[1]

    def on_track(self, value, layer, axis):
        origin, pitch = self.track(layer, axis)
        phase = (value - origin) / pitch
        return abs(phase - round(phase)) < 1e-3

    def macro_x(self, target, macro, orient, direction):
        """Site-aligned x, with pins on the north or south edge on their vertical tracks."""
        step = self.site_width
        x = snap_down(target, step, self.core[0]) if direction < 0 else snap_up(target, step, self.core[0])
        side, centre = self.pin_reference(macro, orient)
        for _ in range(400):
            if side not in ("N", "S") or self.on_track(x + centre[0], self.vertical_layer(), "x"):
                return x
            x += direction * step
        raise FloorplanError(f"no on-track x for {macro['name']}")

    def macro_y(self, target, macro, orient, direction):
        """Row-aligned y, with pins on the west or east edge on their horizontal tracks."""
        step = self.row_height
        y = snap_down(target, step, self.core[1]) if direction < 0 else snap_up(target, step, self.core[1])
        side, centre = self.pin_reference(macro, orient)
        for _ in range(400):
            if side not in ("W", "E") or self.on_track(y + centre[1], self.horizontal_layer(), "y"):
                return y
            y += direction * step
        raise FloorplanError(f"no on-track y for {macro['name']}")

    def pin_reference(self, macro, orient):
        box = orient_box(macro["pin_box"], macro["width"], macro["height"], orient)
        return pin_side(box, macro["width"], macro["height"]), macro["pin_centre"]

    def vertical_layer(self):
        return self.settings["pin_layer_vertical"]

    def horizontal_layer(self):
        return self.settings["pin_layer_horizontal"]


def first_pin_centre(facts, macro, orient):
    """Centre of one signal pin in the instance frame, which fixes the phase of all pins on the wall."""
    pins = facts["block_pins"][macro["master"]]
    name = sorted(pins)[0]
    x, y = pins[name]
    if orient in ("MY", "R180"):
        x = macro["width"] - x
    if orient in ("MX", "R180"):
        y = macro["height"] - y
    return x, y


def find_macro(macros, unit):
    found = [m for m in macros if unit in re.split(r"[./]", m["name"])]
    if len(found) != 1:
        raise FloorplanError(f"expected one macro under {unit}, found {len(found)}")
    return found[0]


# MACRO PLACEMENT
class Placement:
    def __init__(self, grid):
        self.grid = grid
        self.placed = []

    def put(self, macro, x, y, orient):
        box = [x, y, x + macro["width"], y + macro["height"]]
        core = self.grid.core
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            raise FloorplanError(f"{macro['name']} at {fmt(x)} {fmt(y)} leaves the core")
        for other in self.placed:
            if overlaps(box, other["box"]):
                raise FloorplanError(f"{macro['name']} overlaps {other['name']}")
        pin_box = orient_box(macro["pin_box"], macro["width"], macro["height"], orient)
        side = pin_side(pin_box, macro["width"], macro["height"])
        self.placed.append({"name": macro["name"], "master": macro["master"], "box": box,
                            "orient": orient, "side": side})
        return box

    def pin_wall(self, placed, depth):
        x1, y1, x2, y2 = placed["box"]
        return {"W": [x1 - depth, y1, x1, y2], "E": [x2, y1, x2 + depth, y2],
                "S": [x1, y1 - depth, x2, y1], "N": [x1, y2, x2, y2 + depth]}[placed["side"]]

    def check_channels(self, depth):
        core = self.grid.core
        for placed in self.placed:
            wall = self.pin_wall(placed, depth - 1e-3)
            if wall[0] < core[0] or wall[1] < core[1] or wall[2] > core[2] or wall[3] > core[3]:
                raise FloorplanError(f"pin channel of {placed['name']} leaves the core")
            for other in self.placed:
                if other is not placed and overlaps(wall, other["box"]):
                    raise FloorplanError(f"pin channel of {placed['name']} runs into {other['name']}")

    def commands(self):
        lines = []
        for placed in self.placed:
            x, y = placed["box"][0], placed["box"][1]
            lines.append(f"place_macro -macro_name {tcl_name(placed['name'])} -location {{{fmt(x)} {fmt(y)}}} "
                         f"-orientation {placed['orient']} -exact")
        for placed in self.placed:
            lines.append(f"[[ord::get_db_block] findInst {tcl_name(placed['name'])}] setPlacementStatus FIRM")
        return lines


def oriented(facts, macro, wanted_side):
    box = macro["pin_box"]
    side = pin_side(box, macro["width"], macro["height"])
    orient = orient_facing(side, wanted_side)
    macro = dict(macro)
    macro["pin_centre"] = first_pin_centre(facts, macro, orient)
    return macro, orient


def plan_slice_macros(facts, settings, grid):
    macros = facts["macros"]
    core = grid.core
    placement = Placement(grid)

    # record SRAMs at the west and east edges near the north, pin walls facing the central strip,
    # and far enough down that the north pins can use the whole edge
    buffer0 = find_macro(macros, settings["record_buffers"][0])
    buffer1 = find_macro(macros, settings["record_buffers"][1])
    macro, orient = oriented(facts, buffer0, "E")
    y = grid.macro_y(core[3] - settings.get("pin_access_depth", 0.0) - macro["height"], macro, orient, -1)
    record_box = placement.put(macro, grid.macro_x(core[0], macro, orient, 1), y, orient)
    macro, orient = oriented(facts, buffer1, "W")
    placement.put(macro, grid.macro_x(core[2] - macro["width"], macro, orient, -1), y, orient)

    # color banks stacked on the west and east edges, pins facing inward
    banks = [find_macro(macros, name) for name in settings["color_banks"]]
    for edge, pair in (("W", banks[0:2]), ("E", banks[2:4])):
        top = record_box[1] - settings["color_stack_gap"]
        for bank in pair:
            macro, orient = oriented(facts, bank, "E" if edge == "W" else "W")
            y = grid.macro_y(top - macro["height"], macro, orient, -1)
            x = core[0] if edge == "W" else grid.macro_x(core[2] - macro["width"], macro, orient, -1)
            placement.put(macro, x, y, orient)
            top = y

    # depth banks on the south edge as two facing pairs
    banks = [find_macro(macros, name) for name in settings["depth_banks"]]
    width = banks[0]["width"]
    channel = settings["depth_pair_channel"]
    group = 4 * width + 2 * channel
    # The banks stand on a whole step of the site and M5 pitch, those with their pins on the west
    # a fixed shift further on. Off these phases the wires into the pins broke spacing to the
    # ends of the banks' M4 supply bars.
    step = settings["core_x_step"]
    x = snap_down(core[0] + (core[2] - core[0] - group) / 2, step, core[0])
    for index, bank in enumerate(banks):
        macro, orient = oriented(facts, bank, "E" if index % 2 == 0 else "W")
        y = grid.macro_y(core[1], macro, orient, 1)
        box = placement.put(macro, x + (settings["depth_west_wall_shift"] if index % 2 else 0), y, orient)
        x = box[2] + (channel if index % 2 == 0 else 0)
        x = snap_up(x, step, core[0])

    placement.check_channels(settings["pin_channel"])
    return placement


def plan_top_macros(facts, settings, grid):
    core = grid.core
    blocks = [m for m in facts["macros"] if m["master"] == settings["block_master"]]
    columns = settings["slice_columns"]

    def index_of(macro):
        numbers = re.findall(r"\d+", macro["name"])
        if not numbers:
            raise FloorplanError(f"no slice number in {macro['name']}")
        return int(numbers[-1])

    blocks.sort(key=index_of)
    if [index_of(b) for b in blocks] != list(range(2 * columns)):
        raise FloorplanError("slices are not numbered 0 to %d" % (2 * columns - 1))
    placement = Placement(grid)
    width = blocks[0]["width"]
    height = blocks[0]["height"]
    channels = top_channels(settings)
    south_y = core[1] + channels["outer"]
    north_y = south_y + height + channels["spine"]
    for block in blocks:
        index = index_of(block)
        column = index % columns
        x = core[0] + channels["head"] + column * (width + channels["column"])
        if index < columns:
            placement.put(block, x, south_y, "R0")
        else:
            placement.put(block, x, north_y, "MX")
    return placement


# PINS
class Edge:
    def __init__(self, grid, side, layer, exclusions):
        self.side = side
        self.layer = layer
        axis = "x" if side in ("N", "S") else "y"
        origin, pitch = grid.track(layer, axis)
        low, high = (grid.die[0], grid.die[2]) if axis == "x" else (grid.die[1], grid.die[3])
        margin = grid.settings.get("pin_corner_margin", 1.0)
        self.pitch = pitch
        self.slots = []
        position = snap_up(low + margin, pitch, origin)
        while position <= high - margin:
            if not any(a <= position <= b for a, b in exclusions):
                self.slots.append(position)
            position += pitch
        self.used = []
        self.min_distance = grid.settings["pin_min_tracks"] * pitch

    def free(self, position):
        return all(abs(position - used) >= self.min_distance - 1e-6 for used in self.used)

    def nearest(self, target):
        candidates = sorted(self.slots, key=lambda s: abs(s - target))
        for slot in candidates:
            if self.free(slot):
                self.used.append(slot)
                return slot
        raise FloorplanError(f"no free pin slot near {fmt(target)} on the {self.side} edge")

    def spread(self, count, low, high):
        """Even positions for count pins between low and high, each on a free slot."""
        slots = [s for s in self.slots if low <= s <= high and self.free(s)]
        if count == 0:
            return []
        positions = []
        previous = None
        for index in range(count):
            target = slots[min(len(slots) - 1, int(index * len(slots) / count))] if slots else low
            chosen = None
            for slot in slots:
                if slot < target - 1e-9:
                    continue
                if previous is not None and slot - previous < self.min_distance - 1e-6:
                    continue
                if not self.free(slot):
                    continue
                chosen = slot
                break
            if chosen is None:
                raise FloorplanError(f"{count} pins do not fit between {fmt(low)} and {fmt(high)} "
                                     f"on the {self.side} edge")
            positions.append(chosen)
            self.used.append(chosen)
            previous = chosen
        return positions


def strap_exclusions(grid, settings, high):
    """Stretches of an edge where the vertical supply straps reach it."""
    if "strap_pitch" not in settings:
        return []
    keep = settings["strap_width"] / 2 + 0.05
    zones = []
    start = grid.core[0] + settings["strap_offset"]
    position = start
    while position <= high:
        for centre in (position, position + settings["strap_pitch"] / 2):
            zones.append((centre - keep, centre + keep))
        position += settings["strap_pitch"]
    return zones


def macro_exclusions(placement, side, grid):
    """Stretches of an edge behind a macro that stands within the pin access depth of it."""
    zones = []
    halo = grid.settings["macro_halo"]
    depth = max(halo, grid.settings.get("pin_access_depth", 0.0))
    for placed in placement.placed:
        x1, y1, x2, y2 = placed["box"]
        if side == "S" and y1 - grid.die[1] < depth:
            zones.append((x1 - halo, x2 + halo))
        if side == "N" and grid.die[3] - y2 < depth:
            zones.append((x1 - halo, x2 + halo))
        if side == "W" and x1 - grid.die[0] < depth:
            zones.append((y1 - halo, y2 + halo))
        if side == "E" and grid.die[2] - x2 < depth:
            zones.append((y1 - halo, y2 + halo))

    # A narrow gap between two such macros is a dead end that all its nets leave by one mouth.
    pocket = grid.settings.get("pin_pocket_width", 0.0)
    merged = []
    for zone in sorted(zones):
        if merged and zone[0] - merged[-1][1] < pocket:
            merged[-1] = (merged[-1][0], max(merged[-1][1], zone[1]))
        else:
            merged.append(zone)
    return merged


def pin_command(name, edge, position, grid):
    die = grid.die
    if edge.side in ("N", "S"):
        y = die[3] if edge.side == "N" else die[1]
        location = f"{fmt(position)} {fmt(y)}"
    else:
        x = die[0] if edge.side == "W" else die[2]
        location = f"{fmt(x)} {fmt(position)}"
    return (f"place_pin -pin_name {tcl_name(name)} -layer {edge.layer} "
            f"-location {{{location}}} -force_to_die_boundary")


def slice_edges(grid, settings, placement, side):
    """One edge per pin layer, the preferred layer first; straps block only their own layer."""
    high = grid.die[2] if side in ("N", "S") else grid.die[3]
    edges = {}
    for layer in settings["pin_layers"]:
        zones = macro_exclusions(placement, side, grid)
        if layer == settings.get("strap_layer"):
            zones += strap_exclusions(grid, settings, high)
        edges[layer] = Edge(grid, side, layer, zones)
    return edges


def ordered_spread(edges, count, low, high, commit=True):
    """Positions for count pins in order between low and high, spread evenly over the free stretches.

    The first layer takes every pin if it can; otherwise each pin goes to the layer whose next free
    slot comes first, so the order along the edge holds across both layers.
    """
    layers = list(edges)
    first = edges[layers[0]]
    scale = [s for s in first.slots if low <= s <= high and first.free(s)]
    if count == 0:
        return []
    if not scale:
        raise FloorplanError(f"no free pin slot between {fmt(low)} and {fmt(high)} on the {first.side} edge")
    for used in (layers[:1], layers):
        taken = {layer: [] for layer in used}
        positions = []
        previous = low - 1.0
        for index in range(count):
            target = max(scale[int(index * len(scale) / count)], previous + 1e-6)
            best = None
            for layer in used:
                edge = edges[layer]
                start = bisect.bisect_left(edge.slots, target - 1e-9)
                for slot in edge.slots[start:]:
                    if slot > high:
                        break
                    if edge.free(slot) and all(abs(slot - t) >= edge.min_distance - 1e-6 for t in taken[layer][-1:]):
                        if best is None or slot < best[1]:
                            best = (layer, slot)
                        break
            if best is None:
                positions = None
                break
            taken[best[0]].append(best[1])
            positions.append(best)
            previous = best[1]
        if positions is not None:
            if commit:
                for layer, slot in positions:
                    edges[layer].used.append(slot)
            return positions
    raise FloorplanError(f"{count} pins do not fit between {fmt(low)} and {fmt(high)} on the {first.side} edge "
                         f"on {' and '.join(layers)}")


def plan_slice_pins(facts, settings, grid, placement):
    names = [p["name"] for p in facts["ports"]]
    taken = set()
    die = grid.die
    # No pin stands behind a macro near its edge, and only the straps' layer avoids the straps.
    north = slice_edges(grid, settings, placement, "N")
    south = slice_edges(grid, settings, placement, "S")
    preferred = settings["pin_layers"][0]
    lines = []

    middle = expand_patterns(settings["pins_north_middle"], names, taken)
    centre = (die[0] + die[2]) / 2
    for name in middle:
        lines.append(pin_command(name, north[preferred], north[preferred].nearest(centre), grid))
    clock = north[preferred].used[0]

    west = expand_patterns(settings["pins_north_west"], names, taken)
    east = expand_patterns(settings["pins_north_east"], names, taken)
    gap = 2 * north[preferred].min_distance
    spans = ((west, die[0], clock - gap), (east, clock + gap, die[2]))

    # Each scan pair goes between two buses, at the boundary nearest its chain's stripe, so that
    # no bus is split.
    scan = expand_patterns(settings["pins_scan"], names, taken)
    chains = settings["scan_chains"]
    if len(scan) != 2 * chains:
        raise FloorplanError("scan ports do not match the chain count")
    boundaries = []
    for group, low, high in spans:
        trial = [position for _, position in ordered_spread(north, len(group), low, high, commit=False)]
        for index in range(len(group) + 1):
            if 0 < index < len(group) and bit_of(group[index - 1])[0] == bit_of(group[index])[0]:
                continue
            left = trial[index - 1] if index > 0 else low
            right = trial[index] if index < len(group) else high
            boundaries.append(((left + right) / 2, group, index))
    inserts = []
    stripe = (die[2] - die[0]) / chains
    for chain in range(chains):
        pair = [f"scan_in[{chain}]", f"scan_out[{chain}]"]
        if any(name not in scan for name in pair):
            raise FloorplanError(f"no port {pair[0]} or {pair[1]}")
        target = die[0] + (chain + 0.5) * stripe
        position, group, index = min(boundaries, key=lambda boundary: abs(boundary[0] - target))
        inserts.append((id(group), index, chain, group, pair))
    for _, index, _, group, pair in sorted(inserts, key=lambda entry: (entry[0], -entry[1], -entry[2])):
        group[index:index] = pair

    for group, low, high in spans:
        for name, (layer, position) in zip(group, ordered_spread(north, len(group), low, high)):
            lines.append(pin_command(name, north[layer], position, grid))

    outer = expand_patterns(settings["pins_south"], names, taken)
    for name, (layer, position) in zip(outer, ordered_spread(south, len(outer), die[0], die[2])):
        lines.append(pin_command(name, south[layer], position, grid))

    missing = [name for name in names if name not in taken]
    if missing:
        raise FloorplanError(f"ports without a side: {' '.join(missing[:10])}")
    return lines


def mesh_exclusions(grid, settings, layer, low, high):
    """Stretches of an edge where the top's horizontal mesh straps on layer reach it."""
    if layer not in settings.get("mesh_layers", []):
        return []
    index = settings["mesh_layers"].index(layer)
    width = settings["mesh_widths"][index]
    pitch = settings["mesh_pitches"][index]
    keep = width / 2 + grid.settings.get("pin_strap_clearance", 0.1)
    zones = []
    position = grid.core[1] + settings["mesh_offsets"][index]
    while position <= high:
        for centre in (position, position + pitch / 2):
            zones.append((centre - keep, centre + keep))
        position += pitch
    return zones


def ready_in_middle(names, readies):
    """Moves each ready pin to the middle of its own channel's pins."""
    names = list(names)
    for ready in readies:
        if ready not in names:
            continue
        prefix = ready[:-len("ready")]
        names.remove(ready)
        members = [i for i, name in enumerate(names) if name.startswith(prefix)]
        middle = members[len(members) // 2] if members else len(names)
        names.insert(middle, ready)
    return names


def stack_pins(edges, count, start, commit):
    """Consecutive positions from start upward, each pin on the layer with the lowest free slot."""
    cursor = {layer: start for layer in edges}
    positions = []
    for _ in range(count):
        best = None
        for layer, edge in edges.items():
            index = bisect.bisect_left(edge.slots, cursor[layer] - 1e-9)
            while index < len(edge.slots) and not edge.free(edge.slots[index]):
                index += 1
            if index == len(edge.slots):
                continue
            if best is None or edge.slots[index] < best[1]:
                best = (layer, edge.slots[index])
        if best is None:
            raise FloorplanError(f"{count} pins do not fit on the W edge above {fmt(start)}")
        layer, slot = best
        positions.append(best)
        cursor[layer] = slot + edges[layer].min_distance
        if commit:
            edges[layer].used.append(slot)
    return positions


def plan_top_pins(facts, settings, grid, placement):
    names = [p["name"] for p in facts["ports"]]
    ports = {p["name"]: p for p in facts["ports"]}
    taken = set()
    die = grid.die
    vertical = settings["pin_layer_vertical"]
    horizontal = settings["pin_layer_horizontal"]
    north = Edge(grid, "N", vertical, strap_exclusions(grid, settings, die[2]))
    south = Edge(grid, "S", vertical, strap_exclusions(grid, settings, die[2]))
    edges = {layer: Edge(grid, "W", layer, mesh_exclusions(grid, settings, layer, die[1], die[3]))
             for layer in settings.get("pin_layers_west", [horizontal])}
    for edge in edges.values():
        edge.min_distance = settings.get("pin_min_tracks_west", settings["pin_min_tracks"]) * edge.pitch
    west = edges[horizontal]
    lines = []

    for name in expand_patterns(settings["pins_clock_corner"], names, taken):
        lines.append(pin_command(name, west, west.nearest(die[1] + settings["clock_pin_offset"]), grid))

    # fabric, ring and test pins centred on the spine, channel by channel, each ready pin in the
    # middle of its channel and the pins packed on both horizontal layers
    group = ready_in_middle(expand_patterns(settings["pins_west"], names, taken),
                            settings.get("pins_west_ready", []))
    spine = [p for p in placement.placed if p["orient"] == "MX"][0]["box"][1] - settings["spine_channel"] / 2
    trial = stack_pins(edges, len(group), spine, False)
    span = trial[-1][1] - trial[0][1]
    for name, (layer, position) in zip(group, stack_pins(edges, len(group), spine - span / 2, True)):
        lines.append(pin_command(name, edges[layer], position, grid))

    # shader links straight across the outer channel from the slice's own pin
    placed = {p["name"]: p for p in placement.placed}
    shader = expand_patterns(settings["pins_shader"], names, taken)
    for name in shader:
        links = ports[name]["blocks"]
        if not links:
            raise FloorplanError(f"{name} reaches no slice pin")
        instance, pin = links[0]
        block = placed[instance]
        pin_x, pin_y = facts["block_pins"][block["master"]][pin]
        width = block["box"][2] - block["box"][0]
        height = block["box"][3] - block["box"][1]
        x, y = orient_box([pin_x, pin_y, pin_x, pin_y], width, height, block["orient"])[0:2]
        x += block["box"][0]
        y += block["box"][1]
        edge = north if y > (die[1] + die[3]) / 2 else south
        lines.append(pin_command(name, edge, edge.nearest(x), grid))

    missing = [name for name in names if name not in taken]
    if missing:
        raise FloorplanError(f"ports without a side: {' '.join(missing[:10])}")
    return lines


# BLOCKAGES
def blockage_commands(placement, settings, facts, grid):
    lines = ["set block [ord::get_db_block]"]
    depth = settings.get("pin_wall_blockage_depth", 0)
    if depth <= 0:
        return lines
    dbu = facts["dbu"]
    # The blockage starts behind the row ends, so the endcaps stand outside it.
    start = settings["macro_halo"] + 0.5
    for placed in placement.placed:
        near = placement.pin_wall(placed, start)
        far = placement.pin_wall(placed, start + depth)
        box = [min(near[0], far[0]), min(near[1], far[1]), max(near[2], far[2]), max(near[3], far[3])]
        side = placed["side"]
        if side == "W":
            box[2] = near[0]
        elif side == "E":
            box[0] = near[2]
        elif side == "S":
            box[3] = near[1]
        else:
            box[1] = near[3]
        x1, y1, x2, y2 = (round(v * dbu) for v in box)
        lines.append(f"set blockage [odb::dbBlockage_create $block {x1} {y1} {x2} {y2}]")
        lines.append(f"$blockage setMaxDensity {settings['pin_wall_blockage_density']}")
    return lines


def main():
    mode, level, facts_path, out_path = sys.argv[1:5]
    flow_dir = os.path.dirname(os.path.abspath(__file__))
    settings = read_settings(os.path.join(flow_dir, f"{level}.tcl"))
    facts = read_json(facts_path)
    try:
        if mode == "size":
            lines = size_slice(facts, settings) if level == "rast_slice" else size_top(facts, settings)
        else:
            grid = Grid(facts, settings)
            if level == "rast_slice":
                placement = plan_slice_macros(facts, settings, grid)
                pins = plan_slice_pins(facts, settings, grid, placement)
            else:
                placement = plan_top_macros(facts, settings, grid)
                pins = plan_top_pins(facts, settings, grid, placement)
            lines = placement.commands() + pins + blockage_commands(placement, settings, facts, grid)
    except FloorplanError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        return 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
