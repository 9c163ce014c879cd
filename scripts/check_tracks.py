#!/usr/bin/env python3
import argparse
import re
import sys

# TRACK RULE
# Channels along x are cut at their west end and at the middle of every column and of every gap
# between columns, channels along y at the middle of every row. A cut's tracks are those of the
# layers that cross it, in the channel and over the slice edge on each side that has a slice.
# A net loads a cut when it has a pin in the channel and the box of its pins crosses the cut
# line, so a slice pin's net that only crosses the channel to a register in front of the pin
# loads none. M2 and M3 are left to the channels' own cells.
LAYERS = {
    "x": {"channel": ("M4", "M6"), "slice_edge": ("M6",)},
    "y": {"channel": ("M5", "M7"), "slice_edge": ("M7",)},
}
DIRECTION = {"x": "HORIZONTAL", "y": "VERTICAL"}


class ReadError(Exception):
    pass


# LEF
def lef_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    # property strings may hold whole rule lines of their own, PITCH included
    text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
    return re.sub(r"#[^\n]*", "", text)


def read_layers(path):
    layers = {}
    text = lef_text(path)
    for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if not re.search(r"\bTYPE ROUTING\b", body):
            continue
        direction = re.search(r"\bDIRECTION (HORIZONTAL|VERTICAL)\b", body)
        pitch = re.search(r"^\s*PITCH ([\d.]+)(?: ([\d.]+))? ;", body, re.M)
        if not direction or not pitch:
            raise ReadError(f"{path}: routing layer {name} has no direction or pitch")
        values = [float(value) for value in pitch.groups() if value is not None]
        # a pair gives the x pitch first, which spaces the vertical tracks
        along = values[0] if direction.group(1) == "VERTICAL" or len(values) == 1 else values[1]
        layers[name] = {"direction": direction.group(1), "pitch": along}
    if not layers:
        raise ReadError(f"{path}: no routing layer found")
    return layers


def read_blocks(paths):
    blocks = {}
    for path in paths:
        text = lef_text(path)
        for match in re.finditer(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"\bSIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise ReadError(f"{path}: macro {name} has no size")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                rect = re.search(r"\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = (float(value) for value in rect.groups())
                    pins[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            blocks[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not blocks:
        raise ReadError("no macro in the block LEF")
    return blocks


# DEF
def statements(lines, path, section):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if any(buffer):
        raise ReadError(f"{path}: {section} ends inside a statement")


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    design = {"components": {}, "pins": {}, "nets": {}}
    sections = {}
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if section is None:
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                start = number + 1
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
        elif words[:2] == ["END", section]:
            sections[section] = lines[start:number]
            section = None
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ReadError(f"{path}: no {name} section")
    if "dbu" not in design or len(design.get("die", [])) != 4:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]

    place = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in statements(sections["COMPONENTS"], path, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"{path}: unread component line: {statement[:80]}")
        placed = place.search(statement)
        design["components"][words[1]] = {
            "master": words[2],
            "at": (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    for statement in statements(sections["PINS"], path, "PINS"):
        words = statement.split()
        if words[0] != "-":
            raise ReadError(f"{path}: unread pin line: {statement[:80]}")
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        placed = place.search(statement)
        design["pins"][words[1]] = (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu) if placed else None
    for statement in statements(sections["NETS"], path, "NETS"):
        words = statement.split()
        if words[0] != "-":
            raise ReadError(f"{path}: unread net line: {statement[:80]}")
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        head = statement.split(" + ")[0]
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
    return design


# PLACEMENT
def transform(point, size, at, orient):
    """A pin of a block in the die, for a DEF orientation, moved onto the block's nearest edge."""
    x, y = point
    width, height = size
    gaps = {"x0": x, "x1": width - x, "y0": y, "y1": height - y}
    side = min(gaps, key=gaps.get)
    if side[0] == "x":
        x = 0.0 if side == "x0" else width
    else:
        y = 0.0 if side == "y0" else height
    turned = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in turned:
        raise ReadError(f"unknown orientation {orient}")
    tx, ty = turned[orient]
    return (at[0] + tx, at[1] + ty)


def slice_boxes(design, blocks):
    boxes = {}
    for name, component in design["components"].items():
        master = blocks.get(component["master"])
        if master is None:
            continue
        if component["at"] is None:
            raise ReadError(f"block {name} is not placed")
        width, height = master["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["at"]
        boxes[name] = (x, y, x + width, y + height)
    if not boxes:
        raise ReadError("no block of the block LEF is placed in the DEF")
    return boxes


def bands(boxes, low, high):
    """Rows or columns of the slices, as (low, high) spans in order."""
    spans = []
    for box in sorted(boxes.values(), key=lambda box: box[low]):
        if spans and box[low] < spans[-1][1]:
            spans[-1] = (min(spans[-1][0], box[low]), max(spans[-1][1], box[high]))
        else:
            spans.append((box[low], box[high]))
    return spans


# CHANNELS AND CUTS
def channels(die, rows, columns):
    """Channel boxes, the axis that they run along, the number of slice edges beside them, and their cuts."""
    x_low, y_low, x_high, y_high = die
    west, east = columns[0][0], columns[-1][1]
    south, north = rows[0][0], rows[-1][1]
    x_cuts = [("west end", west)]
    for index, (left, right) in enumerate(columns):
        x_cuts.append((f"column {index} middle", (left + right) / 2))
        if index + 1 < len(columns):
            x_cuts.append((f"columns {index}|{index + 1}", (right + columns[index + 1][0]) / 2))
    y_cuts = [(f"row {index} middle", (low + high) / 2) for index, (low, high) in enumerate(rows)]

    found = []
    horizontal = [("south", y_low, rows[0][0])]
    for index in range(len(rows) - 1):
        name = "spine" if len(rows) == 2 else f"spine {index}"
        horizontal.append((name, rows[index][1], rows[index + 1][0]))
    horizontal.append(("north", rows[-1][1], y_high))
    for name, low, high in horizontal:
        edges = (low > y_low) + (high < y_high)
        found.append({"name": name, "box": (west, low, x_high, high), "axis": "x", "width": high - low,
                      "edges": edges, "cuts": x_cuts})
    vertical = [("west", x_low, columns[0][0], y_low, y_high)]
    for index in range(len(columns) - 1):
        vertical.append((f"column {index}", columns[index][1], columns[index + 1][0], south, north))
    vertical.append(("east", columns[-1][1], x_high, south, north))
    for name, low, high, bottom, top in vertical:
        edges = (low > x_low) + (high < x_high)
        found.append({"name": name, "box": (low, bottom, high, top), "axis": "y", "width": high - low,
                      "edges": edges, "cuts": y_cuts})
    return [channel for channel in found if channel["width"] > 0]


def tracks(channel, layers, edge):
    rule = LAYERS[channel["axis"]]
    count = 0
    for names, span, times in ((rule["channel"], channel["width"], 1), (rule["slice_edge"], edge, channel["edges"])):
        for name in names:
            if name not in layers:
                raise ReadError(f"layer {name} is not in the technology LEF")
            if layers[name]["direction"] != DIRECTION[channel["axis"]]:
                raise ReadError(f"layer {name} is {layers[name]['direction']}, so it does not cross a cut along {channel['axis']}")
            count += times * int(span / layers[name]["pitch"] + 1e-9)
    return count


# NETS
def net_points(design, blocks):
    components = design["components"]
    for name, connections in design["nets"].items():
        points = []
        for owner, pin in connections:
            if owner == "PIN":
                if pin not in design["pins"]:
                    raise ReadError(f"net {name}: port {pin} is not in PINS")
                at = design["pins"][pin]
                if at is None:
                    raise ReadError(f"port {pin} is not placed")
                points.append(at)
                continue
            component = components.get(owner)
            if component is None:
                raise ReadError(f"net {name}: component {owner} is not in COMPONENTS")
            if component["at"] is None:
                raise ReadError(f"component {owner} is not placed")
            master = blocks.get(component["master"])
            if master is None:
                points.append(component["at"])
            elif pin in master["pins"]:
                points.append(transform(master["pins"][pin], master["size"], component["at"], component["orient"]))
            else:
                raise ReadError(f"net {name}: pin {pin} is not a pin of {component['master']}")
        if len(points) > 1:
            yield name, points


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def count_cuts(design, blocks, found):
    loads = {(channel["name"], cut): 0 for channel in found for cut, _ in channel["cuts"]}
    for _, points in net_points(design, blocks):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        extent = {"x": (min(xs), max(xs)), "y": (min(ys), max(ys))}
        for channel in found:
            low, high = extent[channel["axis"]]
            crossed = [cut for cut, at in channel["cuts"] if low < at < high]
            if crossed and any(inside(point, channel["box"]) for point in points):
                for cut in crossed:
                    loads[(channel["name"], cut)] += 1
    return loads


def main():
    parser = argparse.ArgumentParser(description="Nets along each channel against the tracks that cross its cuts.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block-lef", action="append", required=True, help="abstract of a placed block")
    parser.add_argument("--edge", type=float, default=20.0, help="slice edge beside a channel whose tracks count, um")
    parser.add_argument("--limit", type=float, default=60.0, help="largest share of the tracks, percent")
    parser.add_argument("--pending", help="list of open misses; a key of its own leaves an over-budget cut open")
    parser.add_argument("--key", default="rast_top-track_budget", help="the key of the pending list")
    args = parser.parse_args()

    listed = False
    if args.pending:
        try:
            with open(args.pending) as handle:
                listed = any(line.split()[:1] == [args.key] for line in handle if not line.startswith("#"))
        except OSError as error:
            print(f"FAIL  {args.pending}: {error.strerror}")
            return 2

    try:
        layers = read_layers(args.tech_lef)
        blocks = read_blocks(args.block_lef)
        design = read_def(args.def_path)
        boxes = slice_boxes(design, blocks)
        rows = bands(boxes, 1, 3)
        columns = bands(boxes, 0, 2)
        found = channels(design["die"], rows, columns)
        capacity = {channel["name"]: tracks(channel, layers, args.edge) for channel in found}
        loads = count_cuts(design, blocks, found)
    except ReadError as error:
        print(f"FAIL  {error}")
        return 2

    print(f"{len(boxes)} slices in {len(rows)} rows and {len(columns)} columns, {len(design['nets'])} signal nets")
    used = sorted({name for rule in LAYERS.values() for group in rule.values() for name in group})
    print("pitches: " + ", ".join(f"{name} {layers[name]['pitch']:.3f} um" for name in used))
    print(f"{'channel':<10} {'cut':<14} {'at um':>8} {'nets':>6} {'tracks':>7} {'share':>7}")
    over = 0
    for channel in found:
        for cut, at in channel["cuts"]:
            nets = loads[(channel["name"], cut)]
            share = 100.0 * nets / capacity[channel["name"]]
            mark = ""
            if share > args.limit:
                mark = "  over"
                over += 1
            print(f"{channel['name']:<10} {cut:<14} {at:8.2f} {nets:6d} {capacity[channel['name']]:7d} {share:6.1f}%{mark}")
    cuts = len(loads)
    if over and listed:
        print(f"open  track budget: {over} of {cuts} cuts over {args.limit:g}% of their tracks (listed in {args.pending})")
        return 0
    if over:
        print(f"FAIL  track budget: {over} of {cuts} cuts over {args.limit:g}% of their tracks")
        return 1
    print(f"pass  track budget: all {cuts} cuts within {args.limit:g}% of their tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
