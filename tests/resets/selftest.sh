#!/usr/bin/env bash
# Reset timing check self-test
set -u
cd "$(dirname "$0")/../.."
root=build/resets-selftest
rm -rf "$root"
mkdir -p "$root"
failed=0

# Put one fault into a scratch copy of an RTL file and start the check on it
start_fault() {
    local name=$1
    local file=$2
    local edit=$3
    local dir="$root/$name"
    local copy="$dir/rtl/$(basename "$file")"
    mkdir -p "$dir/rtl"
    sed "$edit" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "selftest: $name FAILED: the edit does not change $file"
        failed=$((failed + 1))
        return
    fi
    echo "selftest: $name: reset check with a fault in $file"
    (
        RESETS_OUT="$dir/out" RESETS_RTL_OVERRIDE="$copy" tests/resets/run.sh > "$dir/run.log" 2>&1
        status=$?
        echo "$status" > "$dir/status"
        echo "selftest: $name: check finished with exit status $status, $(grep -h '^resets: [0-9]* passed' "$dir/run.log")"
    ) &
}

# Require the check as a whole and each named result to fail
require_failed() {
    local name=$1
    shift
    local dir="$root/$name"
    local check
    if [ ! -f "$dir/status" ]; then
        return
    fi
    if [ "$(cat "$dir/status")" -eq 0 ]; then
        echo "selftest: $name FAILED: the check passed on the faulty RTL, see $dir/run.log"
        failed=$((failed + 1))
        return
    fi
    for check in "$@"; do
        if grep -q "^RESULT resets/$check FAIL" "$dir/out/resets.log" 2>/dev/null; then
            echo "selftest: $name: $check fails as expected"
        else
            echo "selftest: $name FAILED: $check did not fail, see $dir/run.log"
            failed=$((failed + 1))
        fi
    done
}

# The command FIFO push and the PLL register write take the fabric reset as it comes
# from the pin
start_fault fabric_reset_unclocked rtl/top/cmd_frontend.v \
    's/!fabric_reset_clocked/!fabric_reset/g'

# The command FIFO pop takes the core reset as it comes from the pin
start_fault core_reset_unclocked rtl/top/config_regs.v \
    's/^  assign cmd_fifo_pop = cmd_fifo_valid & !hold & !reset_clocked;$/  assign cmd_fifo_pop = cmd_fifo_valid \& !hold \& !reset;/'

# The command FIFO's read confirmation takes the core reset as it comes from the pin
start_fault confirm_unclocked rtl/top/fte_top.v \
    's/^    .cmd_fifo_confirm(!core_reset_clocked)$/    .cmd_fifo_confirm(!core_reset)/'

# The sample FIFO is never written, so no reset meets its write
start_fault sample_write_never rtl/top/sample_fifo.v \
    "s/^  wire sample_write = sample_valid &/  wire sample_write = 1'b0 \& sample_valid \&/"

echo "selftest: waiting for the simulations"
wait
require_failed fabric_reset_unclocked command_fifo_write pll_register_write
require_failed core_reset_unclocked command_fifo_read
require_failed confirm_unclocked command_fifo_confirm
require_failed sample_write_never sample_fifo_write

# A missing replacement file fails the check
dir="$root/missing_file"
mkdir -p "$dir"
if RESETS_OUT="$dir/out" RESETS_RTL_OVERRIDE="$dir/rtl/cmd_frontend.v" tests/resets/run.sh > "$dir/run.log" 2>&1; then
    echo "selftest: missing_file FAILED: the check passed without its RTL, see $dir/run.log"
    failed=$((failed + 1))
elif grep -q "override FAILED" "$dir/run.log"; then
    echo "selftest: missing_file: the check fails as expected"
else
    echo "selftest: missing_file FAILED: no override failure in $dir/run.log"
    failed=$((failed + 1))
fi

if [ "$failed" -eq 0 ]; then
    echo "selftest: every fault was caught"
else
    echo "selftest: $failed problems"
fi
[ "$failed" -eq 0 ]
