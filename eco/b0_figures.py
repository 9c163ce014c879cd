import argparse
import re
import sys
import tomllib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
EXCEPT_BLOCK = re.compile(r"(?ms)^except = \[\n.*?^\]\n")


# LAYOUT READING
def read_components(def_file):
    cells = {}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
                elif line.strip().startswith("-"):
                    raise ValueError(f"{def_file}: unread component line: {line.strip()}")
    if not cells:
        raise ValueError(f"{def_file}: no placed components")
    return cells


def read_masters(lef_files):
    masters = {}
    for lef in lef_files:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_slack(report, side, corner):
    with open(report) as handle:
        text = handle.read()
    if not text.startswith(f"corner {corner},"):
        raise ValueError(f"{report}: not a report of corner {corner}")
    match = re.search(rf"^worst slack {side} (\S+)", text, re.MULTILINE)
    if not match:
        raise ValueError(f"{report}: no line 'worst slack {side}'")
    return float(match.group(1))


# FIGURES
def moved_cells(start, final):
    return sorted(name for name, place in start.items()
                  if name not in final or final[name][1:] != place[1:])


# Misses listed in the pending file, under LEVEL-b0-FIGURE with the figure's words joined by '_',
# are printed as open and do not fail the run.
LISTED = set()
OPENED = []


def read_pending(path, level):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and words[0].startswith(f"{level}-b0-"):
                keys.add(words[0][len(f"{level}-b0-"):].replace("_", " "))
    return keys


def judge(name, value, limit, text, below=False, strict=False):
    failed = value < limit if below else (value >= limit if strict else value > limit)
    if failed and name in LISTED:
        print(f"open  {name} (listed in the pending file)")
        print(f"      {text}")
        OPENED.append(name)
        return False
    print(f"{'FAIL' if failed else 'pass'}  {name}")
    print(f"      {text}")
    return failed


def figures(args):
    start = read_components(args.start)
    final = read_components(args.final)
    masters = read_masters(args.lef)
    unknown = sorted({cell[0] for cell in final.values()} - set(masters))
    if unknown:
        raise ValueError(f"no LEF for {' '.join(unknown[:5])}")

    moved = moved_cells(start, final)
    new_cells = [final[name][0] for name in set(final) - set(start)]
    fill = sum(1 for master in new_cells if masters[master]["class"] == "CORE SPACER")
    resized = sum(1 for name, cell in start.items() if name in final and final[name][0] != cell[0])
    failed = judge("instances moved", 100.0 * len(moved) / len(start), args.moved_limit,
                   f"{len(moved)} of {len(start)} start instances moved or removed, "
                   f"{100.0 * len(moved) / len(start):.2f} %, limit {args.moved_limit:g} %; "
                   f"{len(new_cells) - fill} added, {resized} resized, {fill} fill cells")

    cell_area = hold_area = 0.0
    cells = slvt = 0
    for name, (master, *_) in final.items():
        if masters[master]["class"] != "CORE":
            continue
        area = masters[master]["area"]
        cell_area += area
        cells += 1
        if name.startswith("hold"):
            hold_area += area
        if master.endswith("_SL"):
            slvt += 1
    hold_share = 100.0 * hold_area / cell_area
    failed |= judge("hold buffers", hold_share, args.hold_limit,
                    f"{hold_area:.1f} um2 of {cell_area:.1f} um2 of cells, {hold_share:.2f} %, "
                    f"limit under {args.hold_limit:g} %", strict=True)
    slvt_share = 100.0 * slvt / cells
    failed |= judge("SLVT cells", slvt_share, args.slvt_limit,
                    f"{slvt} of {cells} cells, {slvt_share:.1f} %, limit {args.slvt_limit:g} %")

    setup = read_slack(args.timing, "max", "SS")
    failed |= judge("setup at SS", setup, 0.0, f"worst slack {setup:.1f} ps on extracted parasitics", below=True)
    for name, side in (("setup at FF", "max"), ("hold at FF", "min")):
        slack = read_slack(args.fast_timing, side, "FF")
        failed |= judge(name, slack, 0.0, f"worst slack {slack:.1f} ps on extracted parasitics", below=True)

    if args.moved_list:
        with open(args.moved_list, "w") as handle:
            handle.writelines(f"{name}\n" for name in moved)
    if args.config:
        with open(args.config, "rb") as handle:
            listed = set(tomllib.load(handle).get("frozen", {}).get("except", []))
        missing = sorted(set(moved) - listed)
        stale = sorted(listed - set(moved))
        failed |= judge("frozen exceptions", len(missing) + len(stale), 0,
                        f"{args.config} lists {len(listed)} moved cells; {len(missing)} moved cells are "
                        f"missing from it, {len(stale)} listed cells did not move")
    return failed


# EXCEPTION LIST
# The moved cells go into the configuration's [frozen] except list, which the ECO rewrites.
def write_except(args):
    moved = moved_cells(read_components(args.start), read_components(args.final))
    with open(args.config) as handle:
        text = handle.read()
    block = "except = [\n" + "".join(f'  "{name}",\n' for name in moved) + "]\n"
    if not EXCEPT_BLOCK.search(text):
        raise ValueError(f"{args.config}: no 'except = [' block")
    with open(args.config, "w") as handle:
        handle.write(EXCEPT_BLOCK.sub(lambda _: block, text, count=1))
    print(f"{args.config}: {len(moved)} moved cells listed")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--timing")
    parser.add_argument("--fast-timing")
    parser.add_argument("--config")
    parser.add_argument("--moved-list")
    parser.add_argument("--write-except", action="store_true")
    parser.add_argument("--moved-limit", type=float, default=3.0)
    parser.add_argument("--hold-limit", type=float, default=7.0)
    parser.add_argument("--slvt-limit", type=float, default=25.0)
    parser.add_argument("--pending", help="pending file, with --level")
    parser.add_argument("--level")
    args = parser.parse_args()
    try:
        if args.pending:
            if not args.level:
                raise ValueError("--pending needs --level")
            LISTED.update(read_pending(args.pending, args.level))
        if args.write_except:
            failed = write_except(args)
        else:
            if not args.lef or not args.timing or not args.fast_timing:
                raise ValueError("--lef, --timing and --fast-timing are needed")
            failed = figures(args)
    except (OSError, ValueError, tomllib.TOMLDecodeError, ZeroDivisionError) as error:
        print(f"FAIL  b0 figures: {error}")
        return 1
    verdict = "FAIL" if failed else ("open, with listed misses: " + ", ".join(OPENED) if OPENED else "pass")
    print(f"b0 figures: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
