#!/bin/sh
# The model library has no section sx, so ngspice stops while loading and
# mtbf.tcl must exit non-zero. This script passes only when it does.
cd "$(dirname "$0")/../.." || exit 2
if tclsh spice/sync_mtbf/mtbf.tcl -corner sx -build build/sync_mtbf/bad_corner; then
    echo "mtbf.tcl exited 0 on corner sx" >&2
    exit 1
fi
echo "mtbf.tcl failed on corner sx"
