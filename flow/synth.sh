#!/usr/bin/env bash
# synth.sh WORK_HOME NETLIST: synthesis by the ORFS Makefile, at the slow corner, with the SRAM's run-time view.
set -euo pipefail

work=$1 netlist=$2
rm -rf "$work"
make -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" --no-print-directory \
    DESIGN_CONFIG="$FLOW_DIR/config.mk" WORK_HOME="$work" NUM_CORES="$NUM_CORES" \
    LIB_FILES="$CELL_LIB_DIR/sky130_fd_sc_hd__ss_100C_1v60.lib $ADDITIONAL_LIBS" \
    do-yosys-canonicalize do-yosys
results=$work/results/$PLATFORM/$DESIGN_NICKNAME/base
cp "$results/1_2_yosys.v" "$netlist"
cp "$work/reports/$PLATFORM/$DESIGN_NICKNAME/base/synth_stat.txt" "$(dirname "$netlist")/1_synth_stat.txt"
