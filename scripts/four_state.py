#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import shlex
import subprocess
import sys
import time

from scan_shift import simulation_copy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MONITOR_FILES = ["tb/four_state/rast_x_monitor.sv", "tb/four_state/rast_x_bind.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="design sources, a block's own left out")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--netlist", help="a block's netlist, run with the kit's cell models")
    parser.add_argument("--cells", help="folder of the kit's cell models")
    parser.add_argument("--top", default="rast_tb")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one bench run")
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    sources = [os.path.join(ROOT, path) for path in args.rtl]

    # NETLIST COPY
    if args.netlist:
        cells = sorted(glob.glob(os.path.join(args.cells or "", "asap7sc7p5t_*.v")))
        if not os.path.isfile(args.netlist) or not cells:
            print(f"four-state {args.name}: FAIL, netlist {args.netlist} or cell models in {args.cells} missing")
            return 1
        copy = os.path.join(work, os.path.basename(args.netlist))
        with open(args.netlist) as source, open(copy, "w") as target:
            target.write(simulation_copy(source.read()))
        sources = cells + [copy] + sources

    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        for path in sources + [os.path.join(ROOT, path) for path in args.models + args.bench + MONITOR_FILES]:
            handle.write(os.path.abspath(path) + "\n")

    # RUNS
    # The bench reads its cases relative to the repository, so it runs from there.
    failures = 0
    for plusargs in args.run:
        name = re.sub(r"[^\w=,.-]", "", plusargs.replace(" ", ","))
        log_path = os.path.join(work, f"{name}.log")
        command = shlex.split(args.sim.format(files=files, top=args.top)) + shlex.split(plusargs)
        started = time.monotonic()
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
        elapsed = time.monotonic() - started
        with open(log_path) as log:
            text = log.read()

        monitors = re.findall(r"^x-check (\S+): (\d+) outputs, (\d+) releases, (\d+) samples, (\d+) unknown$", text, re.M)
        unknown = collections.Counter()
        for signal, count in re.findall(r"^x-check \S+: (\w+) unknown in (\d+) samples$", text, re.M):
            unknown[signal] += int(count)
        bench = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.M) else "BENCH FAIL"
        unarmed = [scope for scope, _, releases, _, _ in monitors if int(releases) == 0]
        total_unknown = sum(int(count) for *_, count in monitors)
        problems = []
        if not monitors:
            problems.append("no monitor reported")
        if unarmed:
            problems.append(f"{len(unarmed)} monitors saw no reset release")
        if total_unknown:
            problems.append(f"{total_unknown} unknown samples ("
                            + ", ".join(f"{signal} {count}" for signal, count in sorted(unknown.items())) + ")")
        if bench != "BENCH PASS":
            problems.append("the bench failed")
        if status != 0 and not problems:
            problems.append(f"the simulation ended with status {status}")
        cycles = re.search(r"^test \S+: (\d+) core cycles", text, re.M)
        summary = (f"{len(monitors)} monitors, {cycles.group(1) if cycles else '?'} core cycles, "
                   f"{elapsed:.0f} s, {bench}")
        if problems:
            failures += 1
            print(f"FAIL  {args.name} {plusargs}: {summary}: {'; '.join(problems)} ({log_path})")
        else:
            print(f"pass  {args.name} {plusargs}: {summary}, no unknown control output")

    print(f"four-state {args.name}: {len(args.run) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
