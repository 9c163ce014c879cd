import fnmatch
import json
import math
import re


# SETTINGS
def split_tcl_list(text):
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def convert(word):
    try:
        return int(word)
    except ValueError:
        pass
    try:
        return float(word)
    except ValueError:
        return word


def read_settings(path):
    """Reads the plain 'set name value' lines of a level's settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.split(";#")[0].strip()
            match = re.match(r"set\s+(\w+)\s+(.*)$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{"):
                settings[name] = [convert(word) for word in split_tcl_list(value[1:-1])]
            else:
                settings[name] = convert(value)
    return settings


def read_json(path):
    with open(path) as handle:
        return json.load(handle)


# PORT PATTERNS
def bit_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def port_key(name):
    base, bit = bit_of(name)
    return (base, bit)


def expand_patterns(patterns, names, taken):
    """Returns the ports that each pattern names, in pattern order and bit order.

    A pattern is a glob, optionally followed by a bit range such as wb_data[0:127].
    A port already taken by an earlier pattern is skipped.
    """
    ordered = []
    for pattern in patterns:
        match = re.match(r"(.*)\[(\d+):(\d+)\]$", pattern)
        found = []
        for name in names:
            if name in taken:
                continue
            base, bit = bit_of(name)
            if match:
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                if base == match.group(1) and low <= bit <= high:
                    found.append(name)
            elif fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern):
                found.append(name)
        found.sort(key=port_key)
        for name in found:
            taken.add(name)
        ordered.extend(found)
    return ordered


# GEOMETRY
def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def snap_near(value, step, origin=0.0):
    return origin + round((value - origin) / step) * step


def orient_box(box, width, height, orient):
    """Maps a box in a master's own frame to the frame of an instance at the origin."""
    x1, y1, x2, y2 = box
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    return [x1, y1, x2, y2]


def pin_side(pin_box, width, height):
    """Names the edge of a master that its signal pins stand on, in its own frame."""
    x1, y1, x2, y2 = pin_box
    gaps = {"W": x1, "E": width - x2, "S": y1, "N": height - y2}
    return min(gaps, key=gaps.get)


SIDE_AFTER = {
    "R0": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "MY": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "MX": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "R180": {"W": "E", "E": "W", "S": "N", "N": "S"},
}


def orient_facing(side_in_master, wanted_side):
    """Picks the orientation among R0, MY, MX and R180 that puts the pins on the wanted side."""
    for orient in ("R0", "MY", "MX", "R180"):
        if SIDE_AFTER[orient][side_in_master] == wanted_side:
            return orient
    raise ValueError(f"no orientation puts {side_in_master} pins on side {wanted_side}")


def overlaps(a, b, margin=0.0):
    return (a[0] < b[2] + margin and b[0] < a[2] + margin
            and a[1] < b[3] + margin and b[1] < a[3] + margin)


# TCL OUTPUT
def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def tcl_name(name):
    return "{" + name + "}"
