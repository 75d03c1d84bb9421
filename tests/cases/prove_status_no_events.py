#!/usr/bin/env python3
# Bad input for make prove-fault: the status branch's enable leaves out the count events, so a counter would miss an
# event that comes while the gate is closed. The clock gating proof must fail on this copy of the tracking loop.
import sys

source, target = sys.argv[1:3]
text = open(source).read()
old = "counter_clear_delayed, status_event, count_event};"
new = "counter_clear_delayed, status_event};"
if text.count(old) != 1:
    sys.exit(f"found {text.count(old)} status_busy terms in {source}")
open(target, "w").write(text.replace(old, new))
print("status_busy without the count events")
