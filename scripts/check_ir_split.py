"""Static IR drop of each level against its share of the block's limit, read from sign-off reports."""
import argparse
import json
import re
import sys

SHARES = {"rast_slice": 1.0, "rast_top": 1.5}
TOTAL = 2.5


def drops(path):
    """Worst drop of each supply net, in percent, from the ir check of a sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: the report has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unread drop item {item['name']}: {item.get('text')!r}")
        found[item["name"][5:]] = float(match.group(1))
    if not found:
        raise ValueError(f"{path}: the ir check has no drop items (status {check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser()
    for level in SHARES:
        parser.add_argument(f"--{level}", required=True, help=f"report.json of the {level} sign-off run")
    parser.add_argument("--pending", help="pending list; a miss listed under LEVEL-ir or rast_top-ir_total is open")
    args = parser.parse_args()
    pending = set()
    if args.pending:
        with open(args.pending) as handle:
            pending = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    def verdict(passed, key):
        if passed:
            return "pass"
        return "open" if key in pending else "FAIL"

    failed = 0
    worst = {}
    for level, share in SHARES.items():
        try:
            nets = drops(getattr(args, level))
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  {level} drop: {error}")
            failed += 1
            continue
        net, value = max(nets.items(), key=lambda pair: pair[1])
        worst[level] = value
        result = verdict(value <= share, f"{level}-ir")
        failed += result == "FAIL"
        print(f"{result}  {level} drop")
        print(f"      {value:.3f} % on {net}, share {share} %")

    if len(worst) == len(SHARES):
        total = sum(worst.values())
        result = verdict(total <= TOTAL, "rast_top-ir_total")
        failed += result == "FAIL"
        print(f"{result}  drop of both levels")
        print(f"      {total:.3f} %, limit {TOTAL} %")
    print(f"ir split: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
