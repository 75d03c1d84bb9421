#!/usr/bin/env python3
import re
import sys

GATE = "u_clock_control.u_gate_half.u_cell"

source, target = sys.argv[1:3]

# TEST ENABLE OF THE CLK_HALF GATE TIED LOW
text = open(source).read()
start = text.index(" \\" + GATE + "  (")
end = text.index(");", start)
instance, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"found {count} SCE pins on {GATE}")
open(target, "w").write(text[:start] + instance + text[end:])
print(f"SCE of {GATE} tied to 0")
