#!/usr/bin/env python3
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../checks"))
from scan_shift import tie_pin_low

GATE = "u_clock_control.u_gate_half.u_cell"

source, target = sys.argv[1:3]

# TEST ENABLE OF THE CLK_HALF GATE TIED LOW
open(target, "w").write(tie_pin_low(open(source).read(), GATE, "SCE"))
print(f"SCE of {GATE} tied to 0")
