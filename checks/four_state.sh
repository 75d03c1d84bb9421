#!/bin/sh
set -u
cd "$(dirname "$0")/.."

CASE=${1:-}
NAME=rtl
PLUSARGS=
if [ -n "$CASE" ]; then
    [ -r "$CASE" ] || { echo "four_state: FAIL, cannot read $CASE"; exit 2; }
    NAME=$(basename "$CASE" .args)
    PLUSARGS=$(grep -v '^#' "$CASE")
fi
OUT=build/own/four_state/$NAME
LIBS=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
CELLS=$LIBS/sky130_fd_sc_hd/verilog
SRAM=$LIBS/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
mkdir -p "$OUT"
START=$(date +%s)

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || { echo "four_state: FAIL, $tool not found"; exit 2; }
done
for file in "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$SRAM"; do
    [ -r "$file" ] || { echo "four_state: FAIL, cannot read $file"; exit 2; }
done

# SRAM MODEL
# Icarus wants the memory declared ahead of the blocks that index it, so a run-time copy moves it up.
# The copy also stops the model's message on every access.
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e 's/^\(  reg  csb0_reg;\)/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n\1/' \
    -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM" > "$OUT/sram.v"
if [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$OUT/sram.v")" -ne 1 ] || ! grep -q 'VERBOSE = 0' "$OUT/sram.v"; then
    echo "four_state: FAIL, the SRAM model copy was not made"
    exit 2
fi

# COMPILE
RTL=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(["-I" + i for i in d["inc"]] + d["files"]))') || {
    echo "four_state: FAIL, cannot read the file list from design.json"; exit 2; }
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o "$OUT/sim.vvp" \
        "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$OUT/sram.v" $RTL checks/four_state.sv \
        > "$OUT/compile.log" 2>&1; then
    tail -20 "$OUT/compile.log"
    echo "four_state: FAIL, compile error (see $OUT/compile.log)"
    exit 2
fi

# RUN
timeout 600 vvp -n "$OUT/sim.vvp" $PLUSARGS > "$OUT/sim.log" 2>&1
STATUS=$?
grep '^four_state:' "$OUT/sim.log" | grep -v '^four_state: \(PASS\|FAIL\)' | head -10
grep '^four_state: \(PASS\|FAIL\)' "$OUT/sim.log"
echo "four_state: $(($(date +%s) - START)) s for $NAME"
if [ $STATUS -ne 0 ]; then
    echo "four_state: FAIL, vvp exited with $STATUS (see $OUT/sim.log)"
    exit 2
fi
if grep -q '^four_state: FAIL' "$OUT/sim.log"; then
    exit 1
fi
if ! grep -q '^four_state: PASS' "$OUT/sim.log"; then
    echo "four_state: FAIL, no result line in $OUT/sim.log"
    exit 2
fi
exit 0
