#!/usr/bin/env bash
# Proofs behind the surviving mutants
set -u
cd "$(dirname "$0")/../.."
out=${FORMAL_OUT:-build/formal}
mode=proofs
if [ "${1:-}" = "--selftest" ]; then
    mode=selftest
fi
out="$out/$mode"
rm -rf "$out"
mkdir -p "$out"
root=$(pwd)
passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "mutant-proofs: $1 passed${2:+ ($2)}"
}

fail() {
    failed=$((failed + 1))
    echo "mutant-proofs: $1 FAILED${2:+: $2}"
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit
}

# check the tools
for tool in yosys sby yosys-abc timeout python3; do
    if ! command -v "$tool" > /dev/null; then
        fail "tools" "$tool is missing"
        finish
    fi
done

# Run one proof: NAME TOP EXPECTED FILE... with EXPECTED PASS or FAIL. The last file
# holds the check, bound into the RTL, which is read as it is. Each proof runs one
# engine on one thread, and an expected failure must come from that check.
prove() {
    local name=$1 top=$2 expected=$3
    shift 3
    local dir="$out/$name"
    mkdir -p "$dir"
    {
        echo "[options]"
        echo "mode prove"
        echo "multiclock on"
        echo "timeout 600"
        echo
        echo "[engines]"
        echo "abc pdr"
        echo
        echo "[script]"
        echo "read_slang --threads 1 --top $top $(for file in "$@"; do printf '%s ' "$(basename "$file")"; done)"
        echo "prep -top $top"
        echo
        echo "[files]"
        for file in "$@"; do
            case $file in
                /*) echo "$file" ;;
                *) echo "$root/$file" ;;
            esac
        done
    } > "$dir/$name.sby"

    timeout 900 sby -f -j 1 "$dir/$name.sby" > "$dir/sby.log" 2>&1
    local status
    status=$(cut -d' ' -f1 "$dir/$name/status" 2>/dev/null)
    local seconds
    seconds=$(cut -d' ' -f3 "$dir/$name/status" 2>/dev/null)
    if [ -z "$status" ]; then
        fail "$name" "no status from sby (see $dir/sby.log)"
    elif [ "$status" != PASS ] && [ "$status" != FAIL ]; then
        fail "$name" "sby returned $status (see $dir/sby.log)"
    elif ! grep -q '\$check\|\$assert' "$dir/$name/model/design.log"; then
        fail "$name" "no assertion reached the model"
    elif [ "$expected" = FAIL ] && [ "$status" = FAIL ] &&
        ! grep -q "Assert failed in $top: $(basename "${@: -1}")" "$dir/sby.log"; then
        fail "$name" "the counterexample does not end on the check's assertion"
    elif [ "$status" = "$expected" ]; then
        if [ "$status" = PASS ]; then
            pass "$name" "proved in $seconds s"
        else
            pass "$name" "counterexample in $seconds s, as it must"
        fi
    else
        fail "$name" "sby returned $status, expected $expected (see $dir/sby.log)"
    fi
}

# Copy FILE to DEST with the text OLD replaced by NEW exactly once.
doctor() {
    python3 - "$@" <<'PY'
import sys
source, dest, old, new = sys.argv[1:5]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"doctor: {source} has {text.count(old)} copies of the text to replace")
open(dest, "w").write(text.replace(old, new))
PY
}

cell=tests/formal/clock_gate_cell.v
gate=rtl/common/clock_gate.v
correlator=rtl/stream/correlator.v
result=rtl/stream/result_port.v

if [ "$mode" = proofs ]; then
    # mutant 6: no shadow word group is written in a boundary cycle
    prove shadow_write correlator PASS $cell $gate $correlator tests/formal/shadow_write.sv

    # mutant 19: bit 1 of next_shift inverted after the load select
    prove next_shift correlator PASS $cell $gate $correlator tests/formal/next_shift.sv

    # mutant 103: res_data loaded with a beat whenever no readout is pending
    prove res_data result_port PASS $result tests/formal/res_data.sv
    finish
fi

# boundary moved into phase 1, where shadow fills land
doctored="$out/doctored"
mkdir -p "$doctored"
if doctor $correlator "$doctored/correlator.v" \
    "boundary <= next_valid & (phase_count == 2'd2);" \
    "boundary <= next_valid & (phase_count == 2'd0);"; then
    prove shadow_write_boundary_moved correlator FAIL $cell $gate "$doctored/correlator.v" tests/formal/shadow_write.sv
else
    fail "shadow_write_boundary_moved" "the RTL copy could not be doctored"
fi

# a mutant that inverts bit 1 once, at the load, is not equivalent
if doctor tests/formal/next_shift.sv "$doctored/next_shift.sv" \
    "mutant_next_shift <= (commit ? job_offset[1:0] : mutant_next_shift) ^ 2'b10;" \
    "mutant_next_shift <= commit ? job_offset[1:0] ^ 2'b10 : mutant_next_shift;"; then
    prove next_shift_inverted_once correlator FAIL $cell $gate $correlator "$doctored/next_shift.sv"
else
    fail "next_shift_inverted_once" "the check could not be doctored"
fi

# res_data compared in every cycle, valid or not
if doctor tests/formal/res_data.sv "$doctored/res_data.sv" \
    "if (started && res_valid) begin" \
    "if (started) begin"; then
    prove res_data_every_cycle result_port FAIL $result "$doctored/res_data.sv"
else
    fail "res_data_every_cycle" "the check could not be doctored"
fi
finish
