#!/usr/bin/env bash
# Final GDS: seal ring at the die edge, the DEF merged with the cells' layouts, then metal fill.
set -euo pipefail

final=$FLOW_BUILD/final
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

# Metal fill only: the kit's Activ and GatPoly fill takes over half an hour on a die of this size.
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$final/$top.gds" -rd no_activ \
    "$final/${top}_unfilled.gds"
