#!/usr/bin/env bash
# Proves a netlist of the chip equal to the RTL with eqcheck: tools/equivalence.sh NETLIST FOLDER
# Scan is held off (scan_en = 0). With three asynchronous clocks the control rule is off, so glitches and
# crossings are left to the sign-off checks.
set -euo pipefail

netlist=$1
mkdir -p "$2"
folder=$(realpath "$2")
platform=$PLATFORM_DIR
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $MACROS; do libs+=("$platform/lib/${macro}_slow_1p08V_125C.lib"); done

rm -rf "$folder/ref" "$folder/net" "$folder/stages" "$folder/passed"
mkdir -p "$folder/ref" "$folder/net"

# Pads as wires, so that scan_en held at its port reaches the core
cat > "$folder/ref/pads.v" <<PADS
module sg13g2_IOPadIn (input pad, output p2c); assign p2c = pad; endmodule
module sg13g2_IOPadOut4mA (input c2p, output pad); assign pad = c2p; endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad); assign pad = c2p; endmodule
module sg13g2_IOPadVdd (); endmodule
module sg13g2_IOPadVss (); endmodule
module sg13g2_IOPadIOVdd (); endmodule
module sg13g2_IOPadIOVss (); endmodule
PADS
# The same models under other names in the netlist and in the inner stages of synthesis, since a netlist may
# not shadow a library cell. Supply pads carry no logic, and the reference leaves them out.
sed -e 's/sg13g2_IOPad/equivalence_pad/' "$folder/ref/pads.v" > "$folder/net/pads.v"
without_pads() {
    grep -v -E '^ *sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss) [^ ]+ \(\);$' "$1" | sed -e 's/^\( *\)sg13g2_IOPad/\1equivalence_pad/'
}
without_pads "$netlist" > "$folder/net/$DESIGN_TOP.v"
mkdir -p "$folder/stages"
cp "$SYNTH_STAGES"/* "$folder/stages/"
for stage in "$folder"/stages/*.v; do
    { without_pads "$stage"; cat "$folder/net/pads.v"; } > "$stage.new"
    mv "$stage.new" "$stage"
done

lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN_TOP" "${lib_flags[@]}" --findings "$folder/ref/findings.txt" \
    -o "$folder/ref/$DESIGN_TOP.v" "$folder/ref/pads.v" $RTL_FILES

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['ref/$DESIGN_TOP.v', 'ref/$DESIGN_TOP.v.boxes']
  - ['net/$DESIGN_TOP.v', 'net/pads.v', 'ref/$DESIGN_TOP.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hst_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
budget_wall_s: ${EQUIVALENCE_WALL_S:-1200}
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$folder"
eqcheck --config job.yaml
touch passed
