#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
name=$DESIGN_NAME
out=$HANDOFF_DIR
work=$out/work
logs=$out/logs
openroad="openroad -no_init -threads $VIEWS_THREADS -exit"

# Runs one tool session with its log, and shows the log's end when it fails.
run() {
    local log=$logs/$1.log
    shift
    echo "views: $(basename "$log" .log)"
    if ! "$@" >"$log" 2>&1; then
        tail -20 "$log" >&2
        echo "views: failed, log in $log" >&2
        exit 1
    fi
}

# The corner's name as sign-off gives it, from the first Liberty file of the corner.
label() {
    local files=${1^^}_LIB_FILES
    local first=${!files%% *}
    [[ $first =~ __([a-z]+_n?[0-9]+C_[0-9]v[0-9]+)\.lib$ ]] || { echo "views: no corner name in $first" >&2; exit 1; }
    echo "${BASH_REMATCH[1]}"
}

for file in "$VIEWS_DB" "$VIEWS_GDS"; do
    [ -f "$file" ] || { echo "views: $file is missing" >&2; exit 1; }
done
mkdir -p "$out"
rm -rf "$work" "$logs" "$out/$name".* "$out/${name}_"* "$out/views.txt"
mkdir -p "$work" "$logs"

# GDS
cp "$VIEWS_GDS" "$out/$name.gds"

# ABSTRACT AND NETLISTS
run physical env VIEWS_DB="$VIEWS_DB" HANDOFF_DIR="$out" $openroad "$here/physical.tcl"
run abstract python3 "$here/abstract.py" "$work/$name.lef" "$work/supplies.txt" "$out/$name.lef"

# PARASITICS
# Sign-off's SPEF of a corner is taken when it is newer than the database; otherwise the corner is extracted here,
# with sign-off's rules at ss and ff.
for corner in $VIEWS_CORNERS; do
    corner_label=$(label "$corner")
    spef=$out/$name.$corner_label.spef
    signoff_spef=$VIEWS_SPEF_DIR/$corner_label.spef
    if [ -f "$signoff_spef" ] && [ "$signoff_spef" -nt "$VIEWS_DB" ]; then
        echo "views: $corner_label parasitics from $signoff_spef"
        cp "$signoff_spef" "$spef"
        echo "$signoff_spef" >"$work/$corner_label.spef_source"
    else
        [ -f "$signoff_spef" ] && echo "views: $signoff_spef is older than $VIEWS_DB and is not used"
        run "extract_$corner_label" env CORNERS="$corner" VIEWS_DB="$VIEWS_DB" VIEWS_SPEF="$spef" \
            $openroad "$here/extract.tcl"
        echo "extracted from $VIEWS_DB" >"$work/$corner_label.spef_source"
    fi
done

# CONSTRAINTS
# Each mode is resolved at the slow and at the fast corner, one corner a session as sign-off resolves it; each
# budget's reference register is then the one nearest its clock's mean arrival at both.
resolve_corners="slow fast"
for corner in $resolve_corners; do
    spef=$out/$name.$(label "$corner").spef
    [ -f "$spef" ] || { echo "views: VIEWS_CORNERS must hold slow and fast, $spef is missing" >&2; exit 1; }
done
for mode in func shift; do
    pairs=()
    for corner in $resolve_corners; do
        corner_label=$(label "$corner")
        run "constraints_${mode}_$corner_label" env CORNERS="$corner" VIEWS_DB="$VIEWS_DB" \
            VIEWS_SPEF="$out/$name.$corner_label.spef" VIEWS_SDC="$PROJECT_DIR/constraints/$mode.sdc" \
            VIEWS_RESOLVED="$work/$mode.$corner_label.sdc" VIEWS_OFFSETS="$work/$mode.$corner_label.offsets" \
            $openroad "$here/constraints.tcl"
        pairs+=("$work/$mode.$corner_label.sdc" "$work/$mode.$corner_label.offsets")
    done
    run "references_$mode" python3 "$here/sdc.py" pick "${pairs[@]}" --out "$work/$mode.sdc"
    python3 "$here/sdc.py" views "$work/$mode.sdc" "constraints/$mode.sdc" "$VIEWS_DB" >"$out/${name}_$mode.sdc"
done
python3 "$here/sdc.py" model "$out/${name}_func.sdc" >"$work/model.sdc"

# TIMING MODELS
# One session a corner: with several loaded, a divided clock's latency mixes them.
for corner in $VIEWS_CORNERS; do
    corner_label=$(label "$corner")
    run "model_$corner_label" env CORNERS="$corner" VIEWS_DB="$VIEWS_DB" VIEWS_SPEF="$out/$name.$corner_label.spef" \
        VIEWS_SDC="$work/model.sdc" VIEWS_LIBRARY="${name}_$corner_label" VIEWS_LIBERTY="$out/${name}_$corner_label.lib" \
        $openroad "$here/timing_model.tcl"
    run "supplies_$corner_label" python3 "$here/liberty.py" "$out/${name}_$corner_label.lib" "$work/supplies.txt"
done

# RECORD
{
    echo "database $VIEWS_DB $(sha256sum <"$VIEWS_DB" | cut -d' ' -f1)"
    echo "gds $VIEWS_GDS $(sha256sum <"$VIEWS_GDS" | cut -d' ' -f1)"
    for corner in $VIEWS_CORNERS; do
        echo "parasitics $(label "$corner") $(cat "$work/$(label "$corner").spef_source")"
    done
    changed=$(git -C "$PROJECT_DIR" status --porcelain -- constraints flow/common.tcl flow/parasitics.tcl flow/handoff)
    echo "commit $(git -C "$PROJECT_DIR" rev-parse --short HEAD)${changed:+, with uncommitted changes}"
} >"$out/views.txt"
echo "views: written to $out"
ls "$out"
