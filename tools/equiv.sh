#!/usr/bin/env bash
set -euo pipefail

level=$1
netlist=$(realpath "$2")
out=$3
scan=${4:-}
root=$(pwd)
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# INPUTS
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"

read -r -a files < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
read -r -a clocks < <(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "designs/$level.json")

boxes=()
if [ "$level" = rast_top ]; then
    boxes=(--blackbox rast_slice)
fi
removed=()
if [ "$scan" = scan ]; then
    removed=(--remove-port scan_out)
fi

libs=("$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
for vt in LVT RVT SLVT; do
    libs+=("$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$nldm/fakeram7_64x256.lib" "$nldm/fakeregfile_128x64.lib")

# REFERENCE
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top "$level" "${lib_words[@]}" "${boxes[@]}" "${removed[@]}" \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "${files[@]/#/$root/}" > "$work/ref.log" 2>&1

# NETLIST
# Scan outputs are not part of the RTL's function, so the copy of the netlist loses them too.
if [ "$scan" = scan ]; then
    python3 - "$netlist" "$work/net/netlist.v" "$level" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(rf"module\s+{sys.argv[3]}\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:head.start(1)] + kept + text[head.end(1):]
text = re.sub(r"^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
else
    cp "$netlist" "$work/net/netlist.v"
fi
# The checker finds no partner for the registers behind copies of a clock gate, so alike gates
# are folded into one first; the fold changes no function.
python3 "$root/scripts/fold_clock_gates.py" "$work/net/netlist.v" "$work/net/folded.v" > "$work/fold.log"
mv "$work/net/folded.v" "$work/net/netlist.v"
stages=build/$level/synth/stages
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/stages"
    # The stage netlists instantiate the blocks without defining them, and the checker drops
    # every stage it cannot read, so each copy gets the block stubs of the reference.
    for stage in "$work"/stages/*.v; do
        cat "$work/ref/ref.v.boxes" >> "$stage"
    done
fi

# JOB
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
{
    echo "input_paths:"
    echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
    echo "  - ['net/netlist.v', 'ref/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$(quoted "${libs[@]}")]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(quoted "${clocks[@]}")]"
    if [ "${#clocks[@]}" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ "$scan" = scan ]; then
        echo "constants: {scan_en: 0}"
    fi
    if [ -d "$work/stages" ]; then
        echo "hints: ['stages']"
    fi
    echo "threads: 4"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

# CHECK
cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1 || { tail -5 equiv.log; exit 1; }
grep -h "Verdict" equiv.log
