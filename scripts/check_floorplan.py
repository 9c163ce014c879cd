#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from layout import expand_patterns, orient_box, pin_side, read_settings  # noqa: E402

# TARGETS
# The specification's floorplan and scan targets for each level.
TARGETS = {
    "rast_slice": {
        "utilization": 0.62,
        "placed_utilization": (0.60, 0.75),
        "top_layer": "M5",
        "orientations": {"N", "FN", "FS", "S"},
        "pin_channel": 15.0,
        "chains": 8,
        "pin_sides": {"bin_": "N", "rec_": "N", "cfg_": "N", "stat_": "N", "clk": "N", "rst_n": "N", "scan_": "N",
                      "wb_": "S", "sh_": "S"},
        "pin_tracks": 3,
        "pin_access_depth": 15.0,
        "pin_wire": 60.0,
    },
    "rast_top": {
        "top_layer": "M7",
        "orientations": {"N", "FS"},
        "max_channel": 12.0,
        "chains": 9,
    },
}
DEF_ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, condition, name, detail=""):
        if condition:
            self.passes += 1
            print(f"pass  {name}")
        else:
            self.failures += 1
            print(f"FAIL  {name}{': ' + detail if detail else ''}")


# LEF
def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = []
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                pin_name, pin_body = pin.groups()
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    pins.append([float(v) for v in rect.groups()])
            box = None
            if pins:
                box = [min(p[0] for p in pins), min(p[1] for p in pins),
                       max(p[2] for p in pins), max(p[3] for p in pins)]
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "", "pin_box": box}
    return masters


def read_pitches(path):
    pitches = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
        pitch = re.search(r"^\s*PITCH ([\d.]+)", match.group(2), re.M)
        if pitch:
            pitches[match.group(1)] = float(pitch.group(1))
    return pitches


# DEF
def statements(lines):
    buffer = ""
    for line in lines:
        buffer += " " + line.strip()
        if buffer.rstrip().endswith(";"):
            yield buffer.strip()
            buffer = ""


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    with open(path) as handle:
        lines = handle.read().split("\n")
    section = None
    body = []
    for line in lines:
        stripped = line.strip()
        head = stripped.split(" ")[0] if stripped else ""
        if section is None:
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
                body = []
            elif head == "DIEAREA":
                numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4] if len(numbers) >= 4 else numbers
            elif head == "UNITS":
                design["dbu"] = int(re.findall(r"\d+", stripped)[-1])
            elif head == "ROW":
                words = stripped.split()
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
            continue
        if stripped.startswith("END " + section):
            parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        if section == "COMPONENTS":
            words = statement.split()
            name, master = words[1], words[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = {
                "master": master,
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) if placed else 0,
                "y": int(placed.group(3)) if placed else 0,
                "orient": placed.group(4) if placed else "N",
            }
        elif section == "PINS":
            words = statement.split()
            name = words[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
                "use": use.group(1) if use else "SIGNAL",
                "shape": [int(v) for v in layer.groups()[1:]] if layer else [0, 0, 0, 0],
            }
        elif section == "NETS":
            name = statement.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))


# CHECKS
def box_of(component, master, dbu):
    x = component["x"] / dbu
    y = component["y"] / dbu
    width, height = master["width"], master["height"]
    if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def check_settings(settings, targets, report):
    report.check(settings.get("max_routing_layer") == targets["top_layer"], "routing layers",
                 f"flow routes up to {settings.get('max_routing_layer')}, target {targets['top_layer']}")
    if "utilization" in targets:
        report.check(abs(settings.get("utilization", 0) - targets["utilization"]) < 1e-6, "starting utilization setting",
                     f"{settings.get('utilization')} against {targets['utilization']}")
    if "pin_channel" in targets:
        report.check(settings.get("pin_channel", 0) >= targets["pin_channel"], "pin channel setting",
                     f"{settings.get('pin_channel')} um against {targets['pin_channel']} um")
    if "max_channel" in targets:
        for name in ("head_channel", "spine_channel", "column_channel", "east_channel", "outer_channel"):
            report.check(settings.get(name, 99) <= targets["max_channel"], f"{name} setting",
                         f"{settings.get(name)} um over {targets['max_channel']} um")
    chains = sum(len(str(group).split()) for group in settings["scan_clock_chains"][1::2])
    report.check(chains == targets["chains"], "scan chain setting", f"{chains} chains, target {targets['chains']}")


def check_macros(design, masters, settings, targets, report):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    site_width = design["rows"][0]["step"] / dbu if design["rows"] else None
    row_height = 0.27
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    report.check(len(macros) > 0, "macros present", "no macro in the layout")
    boxes = {}
    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        box = box_of(component, master, dbu)
        boxes[name] = box
        report.check(component["orient"] in targets["orientations"], f"orientation of {name}",
                     f"{DEF_ORIENT.get(component['orient'], component['orient'])} is not allowed")
        report.check(component["status"] in ("FIXED", "FIRM"), f"macro {name} is fixed", component["status"])
        on_grid = (site_width is not None
                   and abs(box[0] / site_width - round(box[0] / site_width)) < 1e-3
                   and abs(box[1] / row_height - round(box[1] / row_height)) < 1e-3)
        report.check(on_grid, f"macro {name} on the placement grid", f"origin {box[0]:.3f} {box[1]:.3f}")
        inside = box[0] >= die[0] - 1e-6 and box[1] >= die[1] - 1e-6 and box[2] <= die[2] + 1e-6 and box[3] <= die[3] + 1e-6
        report.check(inside, f"macro {name} inside the die")
    names = sorted(boxes)
    clear = all(not overlaps(boxes[a], boxes[b]) for i, a in enumerate(names) for b in names[i + 1:])
    report.check(clear, "macros do not overlap")

    # routing channel in front of every pin wall
    if "pin_channel" in targets:
        depth = targets["pin_channel"]
        for name in names:
            component = macros[name]
            master = masters[component["master"]]
            orient = DEF_ORIENT.get(component["orient"], "R0")
            if master["pin_box"] is None or orient not in ("R0", "MY", "MX", "R180"):
                continue
            side = pin_side(orient_box(master["pin_box"], master["width"], master["height"], orient),
                            master["width"], master["height"])
            x1, y1, x2, y2 = boxes[name]
            wall = {"W": [x1 - depth, y1, x1, y2], "E": [x2, y1, x2 + depth, y2],
                    "S": [x1, y1 - depth, x2, y1], "N": [x1, y2, x2, y2 + depth]}[side]
            free = (wall[0] >= die[0] - 1e-6 and wall[1] >= die[1] - 1e-6 and wall[2] <= die[2] + 1e-6
                    and wall[3] <= die[3] + 1e-6 and not any(overlaps(wall, boxes[o]) for o in names if o != name))
            report.check(free, f"pin channel of {name}", f"less than {depth} um free in front of its {side} pin wall")

    # keep-outs: no standard cell within the halo of a macro
    halo = settings.get("macro_halo", 0.0) - 0.01
    intruders = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["status"] == "UNPLACED":
            continue
        cell = box_of(component, master, dbu)
        for box in boxes.values():
            if overlaps(cell, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]):
                intruders += 1
                break
    report.check(intruders == 0, "macro keep-outs", f"{intruders} cells inside a macro halo")
    return boxes


def check_utilization(design, masters, targets, report):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    area = 0.0
    cells = 0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        if master["class"] == "CORE" and component["master"].startswith("FILLER"):
            continue
        area += master["width"] * master["height"]
        cells += 1
    core = (die[2] - die[0]) * (die[3] - die[1])
    low, high = targets["placed_utilization"]
    value = area / core
    report.check(low <= value <= high, "placed utilization", f"{100 * value:.1f} % outside {100 * low:.0f} to {100 * high:.0f} %")
    print(f"      utilization {100 * value:.1f} % of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {cells} instances")


def check_pins(level, design, settings, boxes, report):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    signal = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    report.check(len(signal) > 0, "pins present", "no signal pin in the layout")

    def side_of(pin):
        x, y = pin["x"] / dbu, pin["y"] / dbu
        gaps = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        return min(gaps, key=gaps.get)

    names = sorted(signal)
    taken = set()
    expected = {}
    if level == "rast_slice":
        for key, side in (("pins_north_middle", "N"), ("pins_scan", "N"), ("pins_north_west", "N"),
                          ("pins_north_east", "N"), ("pins_south", "S")):
            for name in expand_patterns(settings[key], names, taken):
                expected[name] = side
    else:
        for key in ("pins_clock_corner", "pins_west"):
            for name in expand_patterns(settings[key], names, taken):
                expected[name] = "W"
        for name in expand_patterns(settings["pins_shader"], names, taken):
            slice_index = int(re.match(r"sh(\d+)_", name).group(1))
            expected[name] = "S" if slice_index < settings["slice_columns"] else "N"
    wrong = [n for n in names if n in expected and side_of(signal[n]) != expected[n]]
    report.check(not wrong, "pin sides", f"{len(wrong)} pins off their edge, such as {' '.join(wrong[:4])}")
    unplanned = [n for n in names if n not in expected]
    report.check(not unplanned, "every pin has a side", " ".join(unplanned[:6]))
    top = layer_index(TARGETS[level]["top_layer"])
    high = [n for n in names if layer_index(signal[n]["layer"] or "") > top]
    report.check(not high, "pin layers", f"{len(high)} pins above {TARGETS[level]['top_layer']}")

    if level == "rast_slice" and "clk" in signal:
        middle = (die[0] + die[2]) / 2
        report.check(abs(signal["clk"]["x"] / dbu - middle) < 2.0, "clock pin in the middle of the north edge")
    if level == "rast_top":
        if "clk" in signal:
            report.check(signal["clk"]["y"] / dbu - die[1] < 10.0 and side_of(signal["clk"]) == "W",
                         "clock pin at the southwest corner")
        blocks = sorted((name for name in boxes), key=lambda n: int(re.findall(r"\d+", n)[-1]))
        beside = []
        for name in names:
            match = re.match(r"sh(\d+)_", name)
            if match:
                box = boxes[blocks[int(match.group(1))]]
                if not box[0] <= signal[name]["x"] / dbu <= box[2]:
                    beside.append(name)
        report.check(not beside, "shader pins beside their slice", " ".join(beside[:4]))


def pin_edge(pin, die, dbu):
    x, y = pin["x"] / dbu, pin["y"] / dbu
    gaps = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(gaps, key=gaps.get)


def check_pin_walls(design, boxes, targets, pitches, report):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    signal = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND") and p["x"] is not None}

    # sides by prefix
    wrong = []
    for name in sorted(signal):
        side = next((s for prefix, s in targets["pin_sides"].items() if name.startswith(prefix)), None)
        if side is not None and pin_edge(signal[name], die, dbu) != side:
            wrong.append(f"{name} on {pin_edge(signal[name], die, dbu)}")
    report.check(not wrong, "pin sides by prefix", f"{len(wrong)} pins off their edge, such as {', '.join(wrong[:4])}")

    # tracks per pin on each edge and layer
    rows = {}
    for name, pin in signal.items():
        side = pin_edge(pin, die, dbu)
        along = pin["x"] if side in ("N", "S") else pin["y"]
        rows.setdefault((side, pin["layer"]), []).append((along / dbu, name))
    unknown = sorted({layer for _, layer in rows if layer not in pitches})
    report.check(not unknown, "pin layers have a pitch", " ".join(str(layer) for layer in unknown))
    for (side, layer), row in sorted(rows.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        if layer not in pitches or len(row) < 2:
            continue
        row.sort()
        gap, first, second = min((b[0] - a[0], a[1], b[1]) for a, b in zip(row, row[1:]))
        tracks = gap / pitches[layer]
        report.check(tracks >= targets["pin_tracks"] - 1e-3, f"pin spacing on the {side} edge on {layer}",
                     f"{first} and {second} {tracks:.2f} tracks apart, under {targets['pin_tracks']}")
        print(f"      {side} edge {layer}: {len(row)} pins from {row[0][0]:.2f} to {row[-1][0]:.2f} um, "
              f"closest {tracks:.2f} tracks")

    # no pin behind a macro that stands within the access depth of its edge
    depth = targets["pin_access_depth"]
    behind = []
    for name, pin in sorted(signal.items()):
        side = pin_edge(pin, die, dbu)
        shape = pin["shape"]
        if side in ("N", "S"):
            low, high = (pin["x"] + shape[0]) / dbu, (pin["x"] + shape[2]) / dbu
        else:
            low, high = (pin["y"] + shape[1]) / dbu, (pin["y"] + shape[3]) / dbu
        for macro, box in boxes.items():
            gap = {"N": die[3] - box[3], "S": box[1] - die[1], "W": box[0] - die[0], "E": die[2] - box[2]}[side]
            span = (box[0], box[2]) if side in ("N", "S") else (box[1], box[3])
            if gap < depth and low < span[1] and span[0] < high:
                behind.append(f"{name} behind {macro.split('.')[-2] if '.' in macro else macro}")
    report.check(not behind, "no pin behind a macro", f"{len(behind)} pins, such as {', '.join(behind[:3])}")


def check_pin_wires(design, masters, settings, targets, report):
    """Distance from each pin to the cells on its net, which stand before any other wire of the slice."""
    dbu = design["dbu"]
    clock = settings.get("clock_port")
    lengths = []
    unplaced = []
    for net, members in design["nets"].items():
        pins = [pin for component, pin in members if component == "PIN"]
        for name in pins:
            pin = design["pins"].get(name)
            if pin is None or pin["x"] is None or name == clock or pin["use"] in ("POWER", "GROUND"):
                continue
            far = 0.0
            for component, _ in members:
                if component == "PIN":
                    continue
                placed = design["components"].get(component)
                master = masters.get(placed["master"]) if placed else None
                if master is None or placed["status"] == "UNPLACED":
                    unplaced.append(component)
                    continue
                box = box_of(placed, master, dbu)
                x, y = pin["x"] / dbu, pin["y"] / dbu
                dx = max(box[0] - x, 0.0, x - box[2])
                dy = max(box[1] - y, 0.0, y - box[3])
                far = max(far, dx + dy)
            lengths.append((far, name))
    report.check(not unplaced, "cells on pin nets are placed", " ".join(unplaced[:4]))
    lengths.sort(reverse=True)
    over = [f"{name} {length:.1f} um" for length, name in lengths if length > targets["pin_wire"]]
    report.check(bool(lengths) and not over, "pin wires", f"{len(over)} pins over {targets['pin_wire']} um, "
                 f"such as {', '.join(over[:4])}")
    if lengths:
        print(f"      longest pin wires: {', '.join(f'{name} {length:.1f} um' for length, name in lengths[:5])}")


def check_channels(design, boxes, targets, report):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    gaps = []
    for low, high, die_low, die_high in ((0, 2, die[0], die[2]), (1, 3, die[1], die[3])):
        spans = sorted({(round(b[low], 3), round(b[high], 3)) for b in boxes.values()})
        edges = [die_low] + [v for span in spans for v in span] + [die_high]
        gaps += [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
    worst = max(gaps) if gaps else float("inf")
    report.check(worst <= targets["max_channel"] + 1e-3, "channel widths",
                 f"widest channel {worst:.3f} um over {targets['max_channel']} um")
    print(f"      channels {' '.join(f'{g:.3f}' for g in gaps)} um")


def check_scan(design, masters, settings, targets, report):
    by_component = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            by_component.setdefault(component, {})[pin] = net
    loads = {}
    for net, pins in design["nets"].items():
        loads[net] = pins
    ports = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            if component == "PIN":
                ports.setdefault(pin, net)
    scan_flops = {c for c, comp in design["components"].items() if comp["master"].startswith("SDF")}
    sync_pattern = settings["sync_first_stage"][0] if isinstance(settings["sync_first_stage"], list) else settings["sync_first_stage"]

    # repair may have put buffers or inverter pairs into the chain
    def reach(net, depth=0):
        found = []
        for component, pin in loads[net]:
            master = design["components"].get(component, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master) and depth < 20:
                found += reach(by_component[component]["Y"], depth + 1) if "Y" in by_component[component] else []
            else:
                found.append((component, pin))
        return found

    blocks = {c for c, comp in design["components"].items()
              if masters.get(comp["master"], {}).get("class") == "BLOCK"}
    chains = 0
    seen = set()
    bad = []
    for index in range(targets["chains"]):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net = ports.get(start)
        last = None
        passed = set()
        while net is not None:
            reached = reach(net)
            if ("PIN", end) in reached:
                break
            following = [(c, p) for c, p in reached
                         if (p == "SI" and c in scan_flops) or (p == start and c in blocks)]
            if len(following) != 1 or following[0][0] in seen or following[0][0] in passed:
                net = None
                break
            component, pin = following[0]
            if pin == "SI":
                seen.add(component)
            else:
                passed.add(component)
            if pin == "SI":
                last = component
                net = by_component[component].get("QN")
            else:
                last = None
                net = by_component[component].get(end)
        if net is None:
            bad.append(f"chain {index} does not run from {start} to {end}")
            continue
        chains += 1
        if last is not None and fnmatch.fnmatchcase(last.replace("\\", ""), sync_pattern):
            bad.append(f"chain {index} ends on the synchronizer stage {last}")
    report.check(chains == targets["chains"] and not bad, "scan chains",
                 f"{chains} of {targets['chains']} chains; " + "; ".join(bad[:3]))
    missing = len(scan_flops - seen)
    report.check(missing == 0, "every scan flop on a chain", f"{missing} scan flops on no chain")
    print(f"      {chains} chains through {len(seen)} scan flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as a block's abstract")
    args = parser.parse_args()

    settings = read_settings(os.path.join(ROOT, "flow", f"{args.level}.tcl"))
    targets = TARGETS[args.level]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram7_64x256", "fakeregfile_128x64")]
    if args.level == "rast_top":
        lefs.append(os.path.join(ROOT, "build", "rast_slice", "views", "rast_slice.lef"))
    lefs += args.lef
    report = Report()
    missing = [path for path in lefs if not os.path.exists(path)]
    report.check(not missing, "views present", " ".join(missing))
    masters = read_lef_sizes([path for path in lefs if os.path.exists(path)])
    tech = os.path.join(platform, "asap7_tech_1x_201209.lef")
    report.check(os.path.exists(tech), "technology view present", tech)
    pitches = read_pitches(tech) if os.path.exists(tech) else {}
    design = read_def(args.def_file)

    check_settings(settings, targets, report)
    boxes = check_macros(design, masters, settings, targets, report)
    if "placed_utilization" in targets:
        check_utilization(design, masters, targets, report)
    check_pins(args.level, design, settings, boxes, report)
    if "pin_sides" in targets:
        check_pin_walls(design, boxes, targets, pitches, report)
        check_pin_wires(design, masters, settings, targets, report)
    if "max_channel" in targets:
        check_channels(design, boxes, targets, report)
    layers = sorted(design["special_layers"], key=layer_index)
    report.check(bool(layers) and layer_index(layers[-1]) <= layer_index(targets["top_layer"]),
                 "supply layers", f"grid on {' '.join(layers) or 'no layer'}")
    check_scan(design, masters, settings, targets, report)

    print(f"floorplan {args.level}: {report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
