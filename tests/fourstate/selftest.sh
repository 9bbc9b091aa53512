#!/usr/bin/env bash
# Four-state check self-test
set -u
cd "$(dirname "$0")/../.."
root=build/fourstate-selftest
rm -rf "$root"
mkdir -p "$root"
failed=0

# Put one fault into a scratch copy of an RTL file, run the four-state check on it,
# and require the check as a whole and each named result to fail.
run_fault() {
    local name=$1
    local file=$2
    local edit=$3
    shift 3
    local dir="$root/$name"
    local copy="$dir/rtl/$(basename "$file")"
    mkdir -p "$dir/rtl"
    sed "$edit" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "selftest: $name FAILED: the edit does not change $file"
        failed=$((failed + 1))
        return
    fi
    echo "selftest: $name: four-state check with a fault in $file"
    if FOURSTATE_OUT="$dir/out" FOURSTATE_RTL_OVERRIDE="$copy" tests/fourstate/run.sh > "$dir/run.log" 2>&1; then
        echo "selftest: $name FAILED: the check passed on the faulty RTL, see $dir/run.log"
        failed=$((failed + 1))
        return
    fi
    local check
    for check in "$@"; do
        if grep -q "^RESULT [a-z]*/$check FAIL" "$dir"/out/*.log 2>/dev/null; then
            echo "selftest: $name: $check fails as expected"
        else
            echo "selftest: $name FAILED: $check did not fail, see $dir/run.log"
            failed=$((failed + 1))
        fi
    done
}

# R5: the report FIFO offers words while the core is in reset and its pointers are unknown
run_fault fifo_open_in_reset rtl/top/async_fifo.v \
    's/assign read_valid = !read_clear \&\& (read_gray != write_gray_at_read);/assign read_valid = (read_gray != write_gray_at_read);/' \
    r5_power_on_pll_held r5_one_sided_reset_clock_stopped

# R10: the correlator takes the sample memory's read data one cycle late
run_fault late_read_data rtl/stream/correlator.v \
    's/^    if (data_pending) begin$/    if (raw_valid) begin/' \
    r10_sram_two_captures

if [ "$failed" -eq 0 ]; then
    echo "selftest: every fault was caught"
else
    echo "selftest: $failed problems"
fi
[ "$failed" -eq 0 ]
