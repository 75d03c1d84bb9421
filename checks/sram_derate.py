"""The SRAM's check derates in constraints/common.tcl are on the pessimistic side.

Sign-off reads an early -cell_check derate below 1 as one that helps, which holds for a positive hold constraint.
This check stands in for that item: an early factor at or below 1 raises a hold constraint towards 0 and so makes the
hold check harder only while every hold constraint of the macro's Liberty is at or below 0, and a late factor at or
above 1 makes the setup check harder while every setup constraint is at or above 0. It reads the factors of every
corner role from the constraints and the constraint tables from the macro's Liberty, and fails on any that it cannot
read.
"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", help="the macro's Liberty (default: the kit's typical view)")
parser.add_argument("--constraints", default="constraints/common.tcl")
args = parser.parse_args()

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
liberty = args.liberty or os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "sky130A/libs.ref/sky130_sram_macros",
                                       "lib", f"{MACRO}_TT_1p8V_25C.lib")
failures = 0


def verdict(ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} sram_derate {text}")
    failures += not ok


def cannot(text):
    print(f"FAIL sram_derate: {text}")
    sys.exit(2)


# FACTORS
# The two dicts by corner role, as 'lappend sram_early [dict get {slow 0.90 typical 0.90 fast 0.59} $role]'.
try:
    tcl = open(args.constraints).read()
except OSError as error:
    cannot(f"cannot read {args.constraints}: {error}")
factors = {}
for side in ("early", "late"):
    found = re.findall(rf"lappend sram_{side} \[dict get \{{([^}}]*)\}} \$role\]", tcl)
    if len(found) != 1:
        cannot(f"{args.constraints} gives {len(found)} lists of {side} factors, not 1")
    words = found[0].split()
    if len(words) != 6 or words[0::2] != ["slow", "typical", "fast"]:
        cannot(f"cannot read the {side} factors: {found[0]}")
    factors[side] = {role: float(value) for role, value in zip(words[0::2], words[1::2])}
if not re.search(r"set_timing_derate -early -cell_delay -cell_check \[tcl::mathfunc::min \{\*\}\$sram_early\] \$sram", tcl) \
        or not re.search(r"set_timing_derate -late -cell_delay -cell_check \[tcl::mathfunc::max \{\*\}\$sram_late\] \$sram",
                         tcl):
    cannot(f"{args.constraints} does not apply the factors to the macro's delays and checks as this check reads them")

# CONSTRAINT TABLES
try:
    text = open(liberty).read()
except OSError as error:
    cannot(f"cannot read {liberty}: {error}")
values = {"hold": [], "setup": []}
for match in re.finditer(r"timing_type\s*:\s*\"?(setup|hold)_(?:rising|falling)\"?\s*;(.*?)\n\s*\}\s*\n\s*\}", text, re.S):
    for table in re.finditer(r"values\s*\(([^;]*)\)\s*;", match.group(2)):
        values[match.group(1)] += [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(1))]
for check in ("hold", "setup"):
    if not values[check]:
        cannot(f"no {check} constraint table in {liberty}")

verdict(all(f <= 1 for f in factors["early"].values()),
        "early factors " + ", ".join(f"{role} {f}" for role, f in factors["early"].items()) + ", at most 1")
verdict(all(f >= 1 for f in factors["late"].values()),
        "late factors " + ", ".join(f"{role} {f}" for role, f in factors["late"].items()) + ", at least 1")
verdict(max(values["hold"]) <= 0,
        f"{len(values['hold'])} hold constraint values in {os.path.basename(liberty)}, largest {max(values['hold'])} ns, "
        "at most 0")
verdict(min(values["setup"]) >= 0,
        f"{len(values['setup'])} setup constraint values, least {min(values['setup'])} ns, at least 0")
sys.exit(1 if failures else 0)
