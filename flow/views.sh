#!/usr/bin/env bash
# Hand-off views of the final layout, then each view read back by the open tools.
# LAYOUT is the layout tool's command line, VIEWS_INPUT the final folder and VIEWS_DIR the views folder.
set -euo pipefail

top=$DESIGN_TOP
modes="func shift capture bist"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
logs=$VIEWS_DIR/logs
mkdir -p "$VIEWS_DIR"
rm -rf "$logs" "$VIEWS_DIR/reports" "$VIEWS_DIR/$top".* "$VIEWS_DIR/$top"_*
mkdir -p "$logs"
export VIEWS_MODES=$modes

run() {
    local name=$1
    shift
    local start=$(date +%s)
    if ! "$@" > "$logs/$name.log" 2>&1; then
        tail -n 20 "$logs/$name.log"
        echo "views: $name failed, log in $logs/$name.log"
        return 1
    fi
    echo "views: $name $(( $(date +%s) - start )) s"
}

# Views
cp "$VIEWS_INPUT/$top.gds" "$VIEWS_DIR/$top.gds"
run parasitics env VIEWS_STEP=parasitics openroad -no_init -exit flow/views.tcl
run layout env VIEWS_STEP=layout $LAYOUT flow/views.tcl
for corner in slow typical fast; do
    for mode in $modes; do
        run "model_${mode}_$corner" env VIEWS_STEP=timing VIEWS_CORNER=$corner VIEWS_MODE=$mode $LAYOUT flow/views.tcl
    done
done

# Read-back
cmp "$VIEWS_INPUT/$top.gds" "$VIEWS_DIR/$top.gds"
run check_abstract env CHECK_STEP=abstract openroad -no_init -exit flow/check_views.tcl
run check_netlist env CHECK_STEP=netlist openroad -no_init -exit flow/check_views.tcl

# Flat timing of each corner and mode against its model, one corner at a time in each of three sessions
check_corner() {
    for mode in $modes; do
        run "check_flat_${mode}_$1" env CHECK_STEP=flat CHECK_MODE=$mode CHECK_CORNER=$1 sta -no_init -exit flow/check_views.tcl
        run "check_model_${mode}_$1" env CHECK_STEP=model CHECK_MODE=$mode CHECK_CORNER=$1 sta -no_init -exit flow/check_views.tcl
    done
}
jobs=""
for corner in $corners; do
    check_corner "$corner" &
    jobs="$jobs $!"
done
failed=0
for job in $jobs; do
    wait "$job" || failed=1
done

grep -E '^(pass|FAIL)' "$logs"/check_*.log | sed "s|^$logs/||; s|\.log:| |" > "$VIEWS_DIR/reports/checks.txt"
echo "views: $(grep -c ' pass ' "$VIEWS_DIR/reports/checks.txt") checks passed, $(grep -c ' FAIL ' "$VIEWS_DIR/reports/checks.txt") failed"
exit $failed
