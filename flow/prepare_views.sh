#!/usr/bin/env bash
set -euo pipefail

out=$1
macro=sky130_sram_1kbyte_1rw1r_32x256_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

# Liberty without the 0.04 ns input slew limit on addr0, addr1 and wmask0
lib_in=$kit/lib/${macro}_TT_1p8V_25C.lib
lib_out=$out/$macro.lib
sed '/^ *max_transition *: *0\.04 *; *$/d' "$lib_in" >"$lib_out.tmp"
removed=$(( $(wc -l <"$lib_in") - $(wc -l <"$lib_out.tmp") ))
if [ "$removed" -ne 3 ]; then
    echo "prepare_views: expected 3 max_transition lines in $lib_in, removed $removed" >&2
    exit 1
fi
mv "$lib_out.tmp" "$lib_out"

# The same view for each corner under its own library name, since a name can be read only once in a session
for corner in slow fast; do
    sed "1s/^library *(\([A-Za-z0-9_]*\))/library (\1_$corner)/" "$lib_out" >"$out/${macro}_$corner.lib"
done

# LEF with a gate area on every input pin, so that antenna repair sees the nets into the macro
lef_in=$kit/lef/$macro.lef
lef_out=$out/$macro.lef
awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' "$lef_in" >"$lef_out.tmp"
added=$(grep -c ANTENNAGATEAREA "$lef_out.tmp")
if [ "$added" -ne 57 ]; then
    echo "prepare_views: expected 57 input pins in $lef_in, marked $added" >&2
    exit 1
fi
mv "$lef_out.tmp" "$lef_out"
