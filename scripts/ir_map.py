"""Map of the static drop of one supply net, drawn from the voltages of a sign-off IR run."""
import argparse
import csv
import re
import struct
import sys
import zlib

import numpy


def read_voltages(path, supply, ground):
    """Drop in volts at each instance node: (x, y, drop, instance)."""
    nodes = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            nodes.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not nodes:
        raise ValueError(f"{path}: no voltages")
    return nodes


def read_blocks(path, master):
    """Die size and the outlines of every instance of one master, in um, from a DEF."""
    die = None
    blocks = {}
    with open(path) as handle:
        for line in handle:
            if die is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
            if match and match.group(2) == master:
                blocks[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, blocks


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = numpy.array([[40, 40, 160], [40, 170, 200], [60, 190, 60], [240, 220, 40], [220, 40, 30]], float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the ir check")
    parser.add_argument("def_file", help="DEF of the layout that was judged")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--block", default="rast_slice", help="master drawn as one node over its outline")
    parser.add_argument("--block-size", type=float, nargs=2, default=(157.248, 157.68), metavar=("W", "H"))
    parser.add_argument("--full-scale", type=float, default=2.5, help="drop in percent at full red")
    parser.add_argument("--step", type=float, default=1.0, help="um per pixel")
    args = parser.parse_args()

    nodes = read_voltages(args.voltages, args.supply, args.ground)
    (width, height), blocks = read_blocks(args.def_file, args.block)
    columns = int(width / args.step) + 1
    rows = int(height / args.step) + 1
    worst = numpy.full((rows, columns), numpy.nan)

    # worst drop of each bin, cells first
    block_drops = {}
    for x, y, drop, instance in nodes:
        name = instance.replace("\\", "")
        if name in {key.replace("\\", "") for key in blocks}:
            block_drops[name] = drop
            continue
        row, column = int(y / args.step), int(x / args.step)
        if numpy.isnan(worst[row, column]) or drop > worst[row, column]:
            worst[row, column] = drop

    # a block is one node, so its whole outline takes that node's drop
    for name, (x, y) in blocks.items():
        drop = block_drops.get(name.replace("\\", ""))
        if drop is None:
            raise ValueError(f"{args.voltages}: no voltage for {name}")
        left, bottom = int(x / args.step), int(y / args.step)
        right = int((x + args.block_size[0]) / args.step)
        top = int((y + args.block_size[1]) / args.step)
        worst[bottom:top, left:right] = drop

    percent = worst / args.supply * 100.0
    empty = numpy.isnan(percent)
    pixels = colour(numpy.where(empty, 0.0, percent) / args.full_scale)
    pixels[empty] = (255, 255, 255)
    for name, (x, y) in blocks.items():
        left, bottom = int(x / args.step), int(y / args.step)
        right = int((x + args.block_size[0]) / args.step)
        top = int((y + args.block_size[1]) / args.step)
        pixels[bottom:top, [left, right - 1]] = 0
        pixels[[bottom, top - 1], left:right] = 0
    # colour bar under the die, zero at the left and full scale at the right
    bar = numpy.repeat(colour(numpy.linspace(0.0, 1.0, columns))[None], 12, axis=0)
    gap = numpy.full((4, columns, 3), 255, numpy.uint8)
    write_png(args.png, numpy.concatenate([pixels[::-1], gap, bar]))

    peak = numpy.nanmax(percent)
    print(f"{args.png}: worst {peak:.3f} %, full scale {args.full_scale} %, {len(nodes)} nodes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
