#!/usr/bin/env bash
# Final GDS: seal ring at the die edge, the DEF merged with the cells' layouts, then fill.
set -euo pipefail

final=${GDS_DIR:-$FLOW_BUILD/final}
top=$DESIGN_TOP
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

# Die size from the DEF, in um
read -r die_x die_y < <(awk '/^DIEAREA/ { print $7 / 1000, $8 / 1000; exit }' "$final/$top.def")

klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd width="$die_x" -rd height="$die_y" \
    -rd output="$final/sealring.gds"
klayout -zz -r flow/gds.py -rd def_file="$final/$top.def" -rd seal_file="$final/sealring.gds" \
    -rd output="$final/${top}_unfilled.gds"

# The kit's metal and top metal fill, run in place from the PDK, then Activ, GatPoly and the Metal1 to Metal5
# bins that it leaves under density. Its Activ and GatPoly step is skipped because it did not finish on this die.
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$final/${top}_metal.gds" -rd no_activ \
    "$final/${top}_unfilled.gds"
klayout -zz -r flow/fill.py -rd input="$final/${top}_metal.gds" -rd output="$final/$top.gds"
