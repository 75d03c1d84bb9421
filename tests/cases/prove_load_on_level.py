#!/usr/bin/env python3
# Bad input for make prove-fault: the sweep configuration loads while the synchronized trigger level is high, not
# only in the cycle in which the trigger is taken. The level stays high in IDLE, with the idle gate closed, so the
# clock gating proof must fail on this copy of the edge decoder.
import sys

source, target = sys.argv[1:3]
text = open(source).read()
old = "always @(posedge clk)\n    if (trigger_taken) begin\n        sweep_kp <= cfg_kp;"
new = "always @(posedge clk)\n    if (trigger_level) begin\n        sweep_kp <= cfg_kp;"
if text.count(old) != 1:
    sys.exit(f"found {text.count(old)} sweep configuration blocks in {source}")
open(target, "w").write(text.replace(old, new))
print("sweep configuration loads on trigger_level")
