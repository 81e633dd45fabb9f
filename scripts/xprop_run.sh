#!/bin/bash
# ============================================================================
# xprop_run.sh: four-state reset check of the top netlist
# ============================================================================
# usage: xprop_run.sh OUT CELLS TOP_NETLIST PARTITION_NETLIST
set -euo pipefail

out=$1
cells=$2
top_netlist=$3
partition_netlist=$4
mkdir -p "$out"

for file in "$cells" "$top_netlist" "$partition_netlist"; do
    if [[ ! -s $file ]]; then
        echo "xprop: missing input $file"
        exit 1
    fi
done

# Macros take their RTL models, whose arrays start unknown
iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb \
    tests/xprop_tb.sv "$top_netlist" "$partition_netlist" \
    rtl/macro/fakeram7_256x32.sv rtl/macro/fakeram_256x64.sv rtl/macro/fakeregfile_64x64.sv \
    "$cells" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1 || true
grep -v "finish called" "$out/xprop.log" | tail -n 15
[[ $(grep "^XPROP " "$out/xprop.log" | tail -n 1) == "XPROP PASS" ]]
