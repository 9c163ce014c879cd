#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WIDTH = 32                                   # chain columns of scan_tb
BASE = "01101001"
TAIL = 24                                    # zeros shifted behind the longest chain's pattern


# CHAIN DESCRIPTION
def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            if not line.strip():
                continue
            row = dict(zip(header, line.split()))
            chains[int(row["chain"])] = {
                "clock": row["clock"],
                "stages": int(row["flops"]),
                "inversions": int(row["inversions"]),
            }
    return chains


# NETLIST PORTS
def read_ports(text, module):
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        sys.exit(f"module {module} not found")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def block_instances(text, block):
    return len(re.findall(r"^\s*%s\s+\S+\s*\(" % re.escape(block), text, re.M))


# Fill and tap cells have no function, and the kit models only the regular threshold flavour,
# whose function the other flavours share.
def simulation_copy(text):
    text = re.sub(r"^\s*(?:FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    return re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text)


def write_wrapper(path, level, ports, chain_count):
    connections = []
    for direction, width, name in ports:
        if name in ("clk", "ring_clk"):
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "scan_in":
            connections.append(f".scan_in(scan_in[{chain_count - 1}:0])")
        elif name == "scan_out":
            connections.append(f".scan_out(scan_out[{chain_count - 1}:0])")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    with open(path, "w") as handle:
        handle.write("module scan_dut (\n  input  logic clk,\n"
                     f"  input  logic [{WIDTH - 1}:0] scan_in,\n  output logic [{WIDTH - 1}:0] scan_out\n);\n\n")
        if chain_count < WIDTH:
            handle.write(f"  assign scan_out[{WIDTH - 1}:{chain_count}] = '0;\n\n")
        handle.write(f"  {level} dut (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")


# A scan model of a block: each stage inverts, as the SDFH's QN does.
def write_block_model(path, block, ports, chains):
    lines = [f"module {block} ("]
    lines.append(",\n".join(f"  {direction} logic {width + ' ' if width else ''}{name}" for direction, width, name in ports))
    lines.append(");\n")
    for chain, info in sorted(chains.items()):
        stages = info["stages"]
        lines.append(f"  logic [{stages - 1}:0] chain_{chain};")
        lines.append(f"  always @(posedge clk) if (scan_en) chain_{chain} <= "
                     + (f"{{~chain_{chain}[{stages - 2}:0], ~scan_in[{chain}]}};" if stages > 1 else f"~scan_in[{chain}];"))
        lines.append(f"  assign scan_out[{chain}] = chain_{chain}[{stages - 1}];\n")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# PATTERNS
# Each chain gets the base pattern turned by its index and a walking one at its own place, so that
# a shorter, longer or crossed chain never matches its expected stream.
def chain_pattern(chain, count):
    turn = chain % len(BASE)
    base = (BASE[turn:] + BASE[:turn]) * 4
    return base + "0" * (chain + 1) + "1" + "0" * (count - chain) + BASE


def expected_stream(pattern, stages, inverted, cycles):
    stream = ["x"] * cycles
    for cycle in range(stages - 1, cycles):
        bit = pattern[cycle - stages + 1] if cycle - stages + 1 < len(pattern) else "0"
        stream[cycle] = str(int(bit) ^ inverted)
    return "".join(stream)


def first_known(stream):
    for cycle, bit in enumerate(stream):
        if bit in "01":
            return cycle
    return None


# Where a broken chain's stream comes from: its first known bit gives the length, the bits the source
def diagnose(seen, patterns, cycles):
    arrival = first_known(seen)
    if arrival is None:
        return "scan_out never known"
    for source, pattern in sorted(patterns.items()):
        for inverted in (0, 1):
            if expected_stream(pattern, arrival + 1, inverted, cycles) == seen:
                return f"carries chain {source}'s pattern after {arrival + 1} stages, {'inverted' if inverted else 'true'}"
    return f"first known bit after {arrival + 1} edges, matching no chain's pattern"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist")
    parser.add_argument("--chains", help="chain description of the level")
    parser.add_argument("--block", action="append", default=[], help="NAME:CHAINS:NETLIST of a hardened block")
    parser.add_argument("--block-model", action="store_true", help="blocks as scan models built from their ports")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    build = os.path.join(ROOT, "build")
    netlist_path = args.netlist or os.path.join(build, args.level, "final", f"{args.level}.v")
    chains_path = args.chains or os.path.join(build, args.level, "flow", "scan_chains.txt")
    for path in (netlist_path, chains_path):
        if not os.path.isfile(path):
            print(f"scan shift {args.level}: FAIL, {path} is missing")
            return 1
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    started = time.monotonic()

    # LEVEL AND BLOCKS
    chains = read_chains(chains_path)
    with open(netlist_path) as handle:
        text = handle.read()
    ports = read_ports(text, args.level)
    sources = []
    netlist_copy = os.path.join(args.work, f"{args.level}.v")
    with open(netlist_copy, "w") as handle:
        handle.write(simulation_copy(text))
    sources.append(netlist_copy)

    for entry in args.block:
        block, block_chains_path, block_netlist = entry.split(":")
        block_chains = read_chains(block_chains_path)
        instances = block_instances(text, block)
        for chain, info in block_chains.items():
            chains[chain]["stages"] += instances * info["stages"]
            chains[chain]["inversions"] += instances * info["inversions"]
        with open(block_netlist) as handle:
            block_text = handle.read()
        if args.block_model:
            block_copy = os.path.join(args.work, f"{block}_scan_model.sv")
            write_block_model(block_copy, block, read_ports(block_text, block), block_chains)
        else:
            block_copy = os.path.join(args.work, f"{block}.v")
            with open(block_copy, "w") as handle:
                handle.write(simulation_copy(block_text))
        del block_text
        sources.insert(0, block_copy)
        print(f"block {block}: {instances} instances on chains {sorted(block_chains)}, "
              f"{'scan model' if args.block_model else block_netlist}")

    count = max(chains) + 1
    if sorted(chains) != list(range(count)) or count > WIDTH:
        sys.exit(f"chains {sorted(chains)} are not numbered 0 to {count - 1}")

    # BENCH FILES
    wrapper = os.path.join(args.work, "scan_dut.sv")
    write_wrapper(wrapper, args.level, ports, count)
    cells = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
    if not cells:
        sys.exit(f"no cell models in {args.cells}")
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        for path in cells + args.models + sources + [wrapper, os.path.join(ROOT, "tb", "scan", "scan_tb.sv")]:
            handle.write(os.path.abspath(path) + "\n")

    patterns = {chain: chain_pattern(chain, count) for chain in chains}
    cycles = max(info["stages"] for info in chains.values()) + max(len(p) for p in patterns.values()) + TAIL
    pattern_file = os.path.join(args.work, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = ["0"] * WIDTH
            for chain, pattern in patterns.items():
                if cycle < len(pattern):
                    word[WIDTH - 1 - chain] = pattern[cycle]
            handle.write("".join(word) + "\n")

    # SIMULATION
    capture_file = os.path.join(args.work, "capture.txt")
    if os.path.exists(capture_file):
        os.remove(capture_file)
    command = shlex.split(args.sim.format(files=files, top="scan_tb"))
    command += [f"+pattern={pattern_file}", f"+capture={capture_file}", f"+cycles={cycles}"]
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.work).returncode
    elapsed = time.monotonic() - started
    if status != 0 or not os.path.isfile(capture_file):
        print(f"scan shift {args.level}: FAIL, the simulation ended with status {status} ({log_path})")
        return 1
    with open(capture_file) as handle:
        rows = [line.strip().lower() for line in handle if line.strip()]
    if len(rows) != cycles:
        print(f"scan shift {args.level}: FAIL, {len(rows)} of {cycles} cycles captured")
        return 1

    # CHECK EACH CHAIN
    failures = 0
    for chain, info in sorted(chains.items()):
        stages = info["stages"]
        inverted = info["inversions"] % 2
        seen = "".join(row[WIDTH - 1 - chain] for row in rows)
        expected = expected_stream(patterns[chain], stages, inverted, cycles)
        polarity = "inverted" if inverted else "true"
        label = f"chain {chain} ({info['clock']}, {stages} stages, {polarity})"
        if seen == expected:
            print(f"pass  {label}: pattern out after {first_known(seen) + 1} edges")
        else:
            failures += 1
            print(f"FAIL  {label}: {diagnose(seen, patterns, cycles)}")

    print(f"scan shift {args.level}: {len(chains) - failures} passed, {failures} failed, "
          f"{cycles} cycles at 100 MHz in {elapsed:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
