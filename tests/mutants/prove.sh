#!/bin/bash
# ============================================================================
# prove.sh: equivalence proofs of two surviving mutants
# ============================================================================
# usage: tests/mutants/prove.sh OUT
set -uo pipefail

out=${1:?usage: prove.sh OUT}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$out"
status=0

# copy SOURCE MODULE NEW_NAME OUTPUT [SED_EXPRESSION]
copy() {
    local source=$1 module=$2 name=$3 output=$4 edit=${5:-}
    sed -e "s/^module $module \(#\)\?(/module $name \1(/" ${edit:+-e "$edit"} "$source" > "$output"
    if cmp -s <(sed -e "s/^module $module \(#\)\?(/module $name \1(/" "$source") "$output" && [[ -n $edit ]]; then
        echo "prove: the edit for $name changed nothing in $source"
        exit 1
    fi
}

# run NAME EXPECTED TOP FILES...: a miter proved with abc pdr from a start
# of zeros
run() {
    local name=$1 expected=$2 top=$3
    shift 3
    local folder="$out/$name"
    mkdir -p "$folder"
    {
        printf '[options]\nmode prove\nmulticlock on\n\n[engines]\nabc pdr\n\n[script]\n'
        printf 'read_slang'
        for file in "$@"; do printf ' %s' "$(basename "$file")"; done
        printf ' --top %s\nprep -top %s\nsetundef -zero -init\n\n[files]\n' "$top" "$top"
        for file in "$@"; do printf '%s\n' "$file"; done
    } > "$folder/$name.sby"
    (cd "$folder" && timeout 1800 sby -f "$name.sby" > sby.log 2>&1)
    local verdict
    verdict=$(grep -o "DONE ([A-Z]*" "$folder/sby.log" | tail -n 1 | cut -d'(' -f2)
    echo "$name: ${verdict:-no verdict}, expected $expected ($(grep -o 'Elapsed clock time.*' "$folder/sby.log" | tail -n 1))"
    [[ $verdict == "$expected" ]] || status=1
}

# Every proof is followed by a control copy with a real fault, which must
# fail, so that a proof passing for the wrong reason is seen.

# ============================================================================
# Sweep: op_last keeps shifting through a reset or a flush
# ============================================================================
sweep=$root/rtl/top/atu_sweep.sv
copy "$sweep" atu_sweep atu_sweep_gold "$out/sweep_gold.sv"
copy "$sweep" atu_sweep atu_sweep_mutant "$out/sweep_mutant.sv" \
    "s/op_last     <= 2'b00;/op_last     <= {op_last[0], read_grant \&\& (set_count == 8'd255)};/"
run sweep_op_last PASS sweep_miter "$out/sweep_gold.sv" "$out/sweep_mutant.sv" "$here/sweep_miter.sv"

# Control: op_valid keeps shifting as well
copy "$sweep" atu_sweep atu_sweep_mutant "$out/sweep_control.sv" \
    "s/op_valid    <= 2'b00;/op_valid    <= {op_valid[0], read_grant};/"
run sweep_control FAIL sweep_miter "$out/sweep_gold.sv" "$out/sweep_control.sv" "$here/sweep_miter.sv"

# ============================================================================
# Elastic buffer: read_data loads in every cycle, empty or not
# ============================================================================
buffer=$root/rtl/lane/atu_lane_elastic_buffer.sv
common="$root/rtl/common/atu_clock_gate.sv $root/rtl/common/atu_sync2.sv"
copy "$buffer" atu_lane_elastic_buffer atu_lane_elastic_buffer_gold "$out/buffer_gold.sv"
copy "$buffer" atu_lane_elastic_buffer atu_lane_elastic_buffer_mutant "$out/buffer_mutant.sv" \
    '/^                read_data   <= entry\[read_binary\[3:0\]\];$/d; s/^            read_valid <= !empty;$/            read_valid <= !empty;\n            read_data  <= entry[read_binary[3:0]];/'
run buffer_read_data PASS elastic_buffer_miter $common "$out/buffer_gold.sv" "$out/buffer_mutant.sv" \
    "$here/elastic_buffer_miter.sv"

# Control: the word is read one entry ahead
copy "$buffer" atu_lane_elastic_buffer atu_lane_elastic_buffer_mutant "$out/buffer_control.sv" \
    's/read_data   <= entry\[read_binary\[3:0\]\];/read_data   <= entry[read_binary_next[3:0]];/'
run buffer_control FAIL elastic_buffer_miter $common "$out/buffer_gold.sv" "$out/buffer_control.sv" \
    "$here/elastic_buffer_miter.sv"

# ============================================================================
# Partition users of the word: counters and deskew FIFO
# ============================================================================
# The word is replaced by free junk in every cycle in which it is not
# valid, which covers any read_data the mutant can hold. Every register and
# output of the two versions is matched by name, and equiv_induct proves
# them all equal by induction from equal states. The wires that carry the
# word itself are left unmatched, since they differ.
lane_files="$root/rtl/common/atu_clock_gate.sv $root/rtl/lane/atu_lane_counters.sv $root/rtl/lane/atu_lane_deskew_fifo.sv"
printf '%s\n' used fifo.in_data fifo.in_entry fifo.in_bad fifo.in_marker fifo.in_training \
    counters.bip_error counters.lock_lost counters.prbs_error > "$out/lane_unmatched.txt"

# equiv NAME EXPECTED [PARAMETER=VALUE]
equiv() {
    local name=$1 expected=$2 setting=${3:-}
    mkdir -p "$out/$name"
    cat > "$out/$name/$name.ys" <<SCRIPT
read_slang $lane_files $here/lane_read_side_gold.sv --top lane_read_side_gold
proc
flatten
clk2fflogic
opt_clean
design -stash gold
read_slang $lane_files $here/lane_read_side_junk.sv --top lane_read_side_junk ${setting:+-G $setting}
proc
flatten
clk2fflogic
opt_clean
design -stash junk
design -copy-from gold -as gold lane_read_side_gold
design -copy-from junk -as junk lane_read_side_junk
equiv_make -blacklist $out/lane_unmatched.txt gold junk equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
    local verdict=FAIL
    timeout 1800 yosys -q -l "$out/$name/yosys.log" "$out/$name/$name.ys" > /dev/null 2>&1 && verdict=PASS
    if ! grep -q "Executing EQUIV_STATUS" "$out/$name/yosys.log"; then
        verdict=ERROR
    fi
    echo "$name: $verdict, expected $expected ($(grep -A1 'Found [0-9]* \$equiv' "$out/$name/yosys.log" | tr -s ' \n' ' '))"
    [[ $verdict == "$expected" ]] || status=1
}

equiv lane_read_side PASS

# Control: junk in every cycle, valid or not
equiv lane_read_side_control FAIL VALID_ONLY=0

exit $status
