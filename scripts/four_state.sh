#!/usr/bin/env bash
# Four-state reset check of the RTL

set -euo pipefail

usage="usage: four_state.sh OUT_DIR [FILE_LIST [TOP [ID]]]"
out=${1:?$usage}
file_list=${2:-rtl/files.f}
top=${3:-spd}
id=${4:-0x53504401}
simulator=${SIM_RUN:?SIM_RUN must name the simulator command that compiles and runs a file list}
refs=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_256x64_c2_bm_bist
harness=tests/four_state/four_state_tb.sv

mkdir -p "$out"
log=$out/four_state.log

# List the kit models, the RTL and the harness
models=(
    "$refs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$refs/sg13g2_sram/verilog/$sram.v"
    "$refs/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$refs/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for file in "${models[@]}" "$file_list" "$harness"; do
    [[ -f $file ]] || { echo "four-state: FAIL $file is missing"; exit 1; }
done
[[ $id =~ ^0x[0-9a-fA-F]{8}$ ]] || { echo "four-state: FAIL ID $id is not eight hex digits"; exit 1; }

# Copy the harness with the block's module and the ID that the block reads back
sed -e "s/^\(\s*\)spd\(\s\+dut\s*(\.\*);\)/\1$top\2/" \
    -e "s/^\(\s*localparam logic \[31:0\] ID_VALUE = \)32'h[0-9a-fA-F_]*;/\132'h${id#0x};/" \
    "$harness" > "$out/four_state_tb.sv"
if ! grep -q "^\s*$top\s\+dut\s*(\.\*);" "$out/four_state_tb.sv" \
    || ! grep -q "ID_VALUE = 32'h${id#0x};" "$out/four_state_tb.sv"; then
    echo "four-state: FAIL the block instance or the ID line of $harness was not found"
    exit 1
fi
{
    echo "-DFUNCTIONAL"
    printf '%s\n' "${models[@]}"
    grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' "$file_list"
    echo "$out/four_state_tb.sv"
} > "$out/files.f"

# Simulate from power-up
echo "four-state: $top, RTL from $file_list, ID $id, both resets at 60 ns, log in $log"
status=0
timeout 600 $simulator -f "$out/files.f" --top four_state_tb > "$log" 2>&1 || status=$?
grep '^four-state:' "$log" || true
if [[ $status -ne 0 ]] || ! grep -q '^FOUR-STATE PASS' "$log"; then
    grep -v "^four-state:" "$log" | tail -n 5
    echo "four-state: FAIL (exit $status)"
    exit 1
fi
echo "four-state: PASS"
