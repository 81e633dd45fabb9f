#!/bin/bash
# ============================================================================
# scan_sim_run.sh: trace and shift every scan chain of a netlist
# ============================================================================
# usage: scan_sim_run.sh OUT CELLS TOP_MODULE NETLIST...
set -euo pipefail

out=$1
cells=$2
top=$3
shift 3
mkdir -p "$out"

for file in "$cells" "$@"; do
    if [[ ! -s $file ]]; then
        echo "scan_sim: missing input $file"
        exit 1
    fi
done

python3 scripts/scan_sim_chains.py --top "$top" --out "$out" "$@"

iverilog -g2012 -o "$out/scan_sim.vvp" -s scan_sim_tb -I "$out" \
    tests/scan_sim_tb.sv "$@" \
    rtl/macro/fakeram7_256x32.sv rtl/macro/fakeram_256x64.sv rtl/macro/fakeregfile_64x64.sv \
    "$cells" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

vvp -n "$out/scan_sim.vvp" > "$out/scan_sim.log" 2>&1 || true
grep "^chain\|^SCAN" "$out/scan_sim.log"

# The trace and the shift must both be clean
if grep -q "^PROBLEM" "$out/chains.txt"; then
    echo "scan_sim: the chain trace found problems"
    exit 1
fi
[[ $(grep "^SCAN SIM " "$out/scan_sim.log" | tail -n 1) == "SCAN SIM PASS" ]]
