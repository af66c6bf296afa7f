#!/usr/bin/env bash
# Compares a mutant of the RTL with the RTL after reset, with scan held off (scan_en = 0):
#   tools/mutant_equivalence.sh TOP RTL_FOLDER MUTANT_FOLDER OUT_FOLDER
# Both folders hold the same module names. The mutant is synthesized, and its netlist is proved equal to the
# mutant's own RTL (the synthesis step) and then compared with the RTL. Both from one cycle of clk with
# clk_rst_n low, so the first claim and a pass of the second give a mutant equal to the RTL after reset.
# Prints one line for each comparison, "synthesis: EXIT" and "comparison: EXIT", with the equivalence
# tool's exit: 0 equal, 1 a difference, anything else no answer.
set -uo pipefail

top=$1
rtl=$(realpath "$2")
mutant=$(realpath "$3")
mkdir -p "$4"
folder=$(realpath "$4")
lib=$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib

rm -rf "$folder/rtl" "$folder/mutant" "$folder/net" "$folder/stages"
mkdir -p "$folder/rtl" "$folder/mutant" "$folder/net"
gatesyn --top "$top" --lib "$lib" --lef "$PLATFORM_DIR/lef/sg13g2_tech.lef" --threads "${THREADS:-8}" \
    --same-polarity --stages "$folder/stages" -o "$folder/net/$top.v" "$mutant"/*.sv > "$folder/synth.log" 2>&1 ||
    { tail -n 5 "$folder/synth.log"; echo "synthesis of the mutant failed"; exit 5; }
for side in rtl mutant; do
    source_folder=$rtl
    [ "$side" = mutant ] && source_folder=$mutant
    gatesyn ref --top "$top" --lib "$lib" --findings "$folder/$side/findings.txt" -o "$folder/$side/$top.v" \
        "$source_folder"/*.sv > "$folder/$side/ref.log" 2>&1 ||
        { tail -n 5 "$folder/$side/ref.log"; echo "reference of the $side failed"; exit 5; }
done

cd "$folder"
for claim in synthesis comparison; do
    golden=mutant
    [ "$claim" = comparison ] && golden=rtl
    cat > "$claim.yaml" <<JOB
input_paths:
  - ['$golden/$top.v', '$golden/$top.v.boxes']
  - ['net/$top.v', '$golden/$top.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
mode: reset
reset: {clk_rst_n: 0}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['stages']
budget_wall_s: ${EQUIVALENCE_WALL_S:-1200}
threads: ${THREADS:-8}
report_json: '$claim.json'
log_file: '$claim.log'
JOB
    eqcheck --config "$claim.yaml" > "$claim.out" 2>&1
    status=$?
    grep -h "Verdict:" "$claim.log" | tail -n 1 | sed "s/^.*Verdict:/Verdict:/"
    echo "$claim: $status"
done
