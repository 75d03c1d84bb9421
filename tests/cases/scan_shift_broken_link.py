#!/usr/bin/env python3
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../checks"))
from scan_shift import read_netlist, tie_pin_low, trace_chains

CHAIN = 3

source, target = sys.argv[1:3]
instances, aliases = read_netlist(source)
chains, _, problems = trace_chains(instances, aliases)
members = chains[CHAIN][2]
if problems or not members:
    sys.exit(f"the netlist {source} has no whole chain {CHAIN} to break")
flop = members[len(members) // 2]

# SCD OF THE MIDDLE FLOP TIED LOW
open(target, "w").write(tie_pin_low(open(source).read(), flop, "SCD"))
print(f"chain {CHAIN}: SCD of {flop} (flop {len(members) // 2 + 1} of {len(members)}) tied to 0")
