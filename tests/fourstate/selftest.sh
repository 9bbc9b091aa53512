#!/usr/bin/env bash
# Four-state check self-test
#
# With FOURSTATE_NETLIST=VARIANT, the netlist mode's self-test: the check must fail on a
# copy of the top's final netlist with one fault put in, with the state elements unknown
# at time 0 and with them known, and on a missing database.
set -u
cd "$(dirname "$0")/../.."
netlist_variant=${FOURSTATE_NETLIST:-}
root=build/fourstate-selftest/${netlist_variant:-rtl}
rm -rf "$root"
mkdir -p "$root"
failed=0

# Require the named results to fail in a run's logs
require_failed() {
    local name=$1
    local dir=$2
    shift 2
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

if [ -n "$netlist_variant" ]; then
    # A missing database fails the check
    dir="$root/missing_database"
    mkdir -p "$dir"
    if FOURSTATE_NETLIST="$netlist_variant-missing" FOURSTATE_OUT="$dir/out" tests/fourstate/run.sh > "$dir/run.log" 2>&1; then
        echo "selftest: missing_database FAILED: the check passed without a database, see $dir/run.log"
        failed=$((failed + 1))
    elif grep -q "fte_top netlist FAILED" "$dir/run.log"; then
        echo "selftest: missing_database: the check fails as expected"
    else
        echo "selftest: missing_database FAILED: no netlist failure in $dir/run.log"
        failed=$((failed + 1))
    fi

    # The output register's valid flop loads an unknown value: rpt_valid turns unknown
    # while the PLL is still held in reset
    dir="$root/unknown_rpt_valid"
    mkdir -p "$dir"
    odb="build/flow/results/asap7/fte_top/$netlist_variant/6_final.odb"
    good="$dir/fte_top_good.v"
    bad="$dir/fte_top_bad.v"
    if [ ! -f "$odb" ] || ! SCAN_NETLIST_ODB="$odb" SCAN_NETLIST_OUT="$good" openroad -no_init -no_splash -exit \
            tests/scan/write_netlist.tcl > "$dir/netlist.log" 2>&1; then
        echo "selftest: unknown_rpt_valid FAILED: no netlist from $odb, see $dir/netlist.log"
        failed=$((failed + 1))
    else
        awk '/^ *SDFH[A-Za-z0-9_]* \\u_report_backend\.rpt_valid\$/ { on = 1 }
             on && sub(/\.D\([^)]*\)/, ".D(1'"'"'bx)") { on = 0; edits++ }
             { print }
             END { exit edits == 1 ? 0 : 1 }' "$good" > "$bad"
        status=$?
        if [ "$status" -ne 0 ] || cmp -s "$good" "$bad"; then
            echo "selftest: unknown_rpt_valid FAILED: the edit did not change the rpt_valid flop"
            failed=$((failed + 1))
        else
            # in the default run, and in a run with every state element known at time 0
            for init in x random; do
                case_dir="$dir/$init"
                mkdir -p "$case_dir"
                if FOURSTATE_NETLIST="$netlist_variant" FOURSTATE_INIT="$init" FOURSTATE_TOP_NETLIST="$bad" \
                        FOURSTATE_OUT="$case_dir/out" tests/fourstate/run.sh > "$case_dir/run.log" 2>&1; then
                    echo "selftest: unknown_rpt_valid ($init) FAILED: the check passed on the faulty netlist, see $case_dir/run.log"
                    failed=$((failed + 1))
                else
                    require_failed "unknown_rpt_valid ($init)" "$case_dir" r5_power_on_pll_held
                fi
            done
        fi
    fi

    if [ "$failed" -eq 0 ]; then
        echo "selftest: every fault was caught"
    else
        echo "selftest: $failed problems"
    fi
    [ "$failed" -eq 0 ]
    exit
fi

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
    require_failed "$name" "$dir" "$@"
}

# R5: the report FIFO offers words while the core is in reset and its pointers are unknown
run_fault fifo_open_in_reset rtl/top/async_fifo.v \
    's/assign read_valid = !read_clear \&\& (read_gray_now != write_gray_at_read);/assign read_valid = (read_gray_now != write_gray_at_read);/' \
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
