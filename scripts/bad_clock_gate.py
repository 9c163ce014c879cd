#!/usr/bin/env python3
"""Bad case of the equivalence proof: the netlist with one clock gate's enable taken from
another gate's enable net, so that the registers behind it load at the wrong time.

usage: bad_clock_gate.py NETLIST OUT
"""
import re
import sys

text = open(sys.argv[1]).read()
gates = list(re.finditer(r"ICG\w*\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S))
enables = [re.search(r"\.ENA\(\s*(\\\S+\s|[^()\s]+)\s*\)", gate.group(2)) for gate in gates]
# The other enable comes from a gate of another register group, not from a copy of the first.
base = [re.sub(r"_copy\d+$", "", gate.group(1).strip()) for gate in gates]
first = enables[0].group(1).strip()
other = next((enable.group(1).strip() for enable, name in zip(enables, base) if name != base[0]), None)
if other is None:
    sys.exit("bad case: no clock gate of another register group")
gate = gates[0]
body = gate.group(0).replace(enables[0].group(0), f".ENA({other} )" if other.startswith("\\") else f".ENA({other})")
text = text[:gate.start()] + body + text[gate.end():]
open(sys.argv[2], "w").write(text)
print(f"bad case: {gate.group(1).strip()} takes its enable from {other} instead of {first}")
